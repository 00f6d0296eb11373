import os
import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# Swap det01_valid with det16_valid, at opposite ends of the south edge.
first = block.findBTerm("det01_valid")
second = block.findBTerm("det16_valid")
if first is None or second is None or not first.getBPins() or not second.getBPins():
    print("det01_valid or det16_valid is missing or unplaced")
    os._exit(1)
boxes = {}
for bterm in (first, second):
    bpin = bterm.getBPins()[0]
    boxes[bterm.getName()] = [(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in bpin.getBoxes()]
    odb.dbBPin_destroy(bpin)
for bterm, other in ((first, second), (second, first)):
    bpin = odb.dbBPin_create(bterm)
    for layer, x0, y0, x1, y1 in boxes[other.getName()]:
        odb.dbBox_create(bpin, layer, x0, y0, x1, y1)
    bpin.setPlacementStatus("FIRM")
odb.write_db(db, target)
print("det01_valid det16_valid")
sys.stdout.flush()
os._exit(0)
