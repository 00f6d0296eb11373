import os
import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# Take the first SW chain's scan output straight off its last flop, past the clamp.
clamps = sorted((inst for inst in block.getInsts() if inst.getName().startswith("scan_clamp_")),
                key=lambda inst: inst.getName())
if not clamps:
    print("no scan clamp in the database")
    os._exit(1)
clamp = clamps[0]
chain = clamp.getName().rsplit("_", 1)[1]
port = block.findBTerm(f"scan_out[{chain}]")
if port is None:
    print(f"no port scan_out[{chain}]")
    os._exit(1)
# The chain enters the clamp on whichever input the enable, shared by every clamp, does not take.
def shared(net):
    return any(iterm.getInst() != clamp and iterm.getInst().getName().startswith("scan_clamp_")
               for iterm in net.getITerms())
data = [clamp.findITerm(pin).getNet() for pin in ("A", "B") if not shared(clamp.findITerm(pin).getNet())]
if len(data) != 1:
    print(f"no single chain input on {clamp.getName()}")
    os._exit(1)
port.disconnect()
port.connect(data[0])
odb.write_db(db, target)
print(port.getName())
sys.stdout.flush()
os._exit(0)
