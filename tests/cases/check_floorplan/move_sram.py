import os
import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# Turn the southernmost switched SRAM from MX to R0 and push it 200 um west, out of the fence.
switched = [inst for inst in block.getInsts()
            if inst.getMaster().isBlock() and inst.getName().startswith(("u_octet_sw.", "u_octet_sw/"))]
if not switched:
    print("no SRAM of u_octet_sw in the database")
    os._exit(1)
sram = min(switched, key=lambda inst: (inst.getBBox().yMin(), inst.getBBox().xMin()))
x, y = sram.getLocation()
sram.setPlacementStatus("PLACED")
sram.setOrient("R0")
sram.setLocation(x - 200 * dbu, y)
sram.setPlacementStatus("FIRM")
odb.write_db(db, target)
print(sram.getName())
sys.stdout.flush()
os._exit(0)
