import os
import re
import sys

source, folder = sys.argv[1:3]
with open(source) as stream:
    text = stream.read()

# det05_valid without its setup arc.
pin = re.search(r'\n    pin\("det05_valid"\) \{\n.*?\n    \}\n', text, re.S)
if pin is None:
    sys.exit(f"break_liberty: no pin det05_valid in {source}")
arc = re.search(r"\n      timing\(\) \{\n        related_pin : \"core_clk\";\n        timing_type : setup_rising;\n.*?\n      \}",
                pin.group(0), re.S)
if arc is None:
    sys.exit(f"break_liberty: det05_valid has no setup arc in {source}")
with open(os.path.join(folder, "no_setup_arc.lib"), "w") as stream:
    stream.write(text.replace(pin.group(0), pin.group(0).replace(arc.group(0), "")))
print("no_setup_arc.lib")
