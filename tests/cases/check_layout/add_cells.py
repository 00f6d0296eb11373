import math
import os
import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
master = db.findMaster("sg13g2_buf_16")
if master is None:
    print("no sg13g2_buf_16 in the database")
    os._exit(1)

# Unplaced buffers worth 10% of the core area, which lifts the utilization past its band.
core = block.getCoreArea()
area = master.getWidth() * master.getHeight()
count = math.ceil(0.10 * core.dx() * core.dy() / area)
for index in range(count):
    odb.dbInst_create(block, master, f"utilization_filler_{index}")
odb.write_db(db, target)
print(f"{count} x sg13g2_buf_16")
sys.stdout.flush()
os._exit(0)
