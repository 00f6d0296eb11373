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
# Repair may split the enable among buffers, so each input is traced back through buffers to the
# net that the buffers start from.
def root(net):
    for _ in range(64):
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getMaster().getName().startswith("sg13g2_buf_"):
            return net
        net = drivers[0].findITerm("A").getNet()
    return net
def shared(net):
    start = root(net)
    return any(other != clamp and root(other.findITerm(pin).getNet()) == start
               for other in clamps for pin in ("A", "B"))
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
