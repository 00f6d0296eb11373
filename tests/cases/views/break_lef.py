import os
import re
import sys

source, folder = sys.argv[1:3]
with open(source) as stream:
    text = stream.read()


def pin_block(name):
    match = re.search(rf"\n  PIN {re.escape(name)}\n.*?\n  END {re.escape(name)}\n", text, re.S)
    if match is None:
        sys.exit(f"break_lef: no pin {name} in {source}")
    return match.group(0)


def write(name, new):
    if new == text:
        sys.exit(f"break_lef: {name} would equal {source}")
    with open(os.path.join(folder, name), "w") as stream:
        stream.write(new)


# det01_valid one pin pitch to the east.
block = pin_block("det01_valid")
moved = re.sub(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;",
               lambda m: f"RECT  {float(m.group(1)) + 4.8:g} {m.group(2)} {float(m.group(3)) + 4.8:g} {m.group(4)} ;", block)
write("moved_pin.lef", text.replace(block, moved))

# ring_sdi on Metal4 in place of Metal3.
block = pin_block("ring_sdi")
write("wrong_layer.lef", text.replace(block, block.replace("LAYER Metal3 ;", "LAYER Metal4 ;")))

# VDD_SW without its taps, as an abstract of a database without its supply pins would be.
block = pin_block("VDD_SW")
write("no_switched_taps.lef", text.replace(block, re.sub(r"\n    PORT\n.*?\n    END", "", block, flags=re.S)))
print("moved_pin.lef wrong_layer.lef no_switched_taps.lef")
