import argparse
import re
import sys

from scan_netlist import KIT_MODELS

# The kit's models have zero delay. Behind a clock tree a flop then sees its clock some delta
# cycles after the flop before it has already changed, and takes the new bit. A small delay on
# every flop and latch output puts all clock edges of one time step ahead of every Q change. The
# clock gate keeps zero delay, since it is part of the tree.
OUTPUT = re.compile(r"^(\s*)(buf|not)(\s*)\((\s*Q(?:_N)?\s*,)", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--delay", default="0.1", help="ns, in the models' 1ns/10ps time scale")
    args = parser.parse_args()

    with open(KIT_MODELS) as handle:
        text = handle.read()

    changed = []

    def delay_outputs(match):
        name, body = match.group(1), match.group(2)
        if "lgcp" in name or not re.search(r"\bihp_(dff|latch)", body):
            return match.group(0)
        body, count = OUTPUT.subn(rf"\1\2 #({args.delay})\3(\4", body)
        if count == 0:
            print(f"FAIL delay models: no Q output found in {name}")
            sys.exit(1)
        changed.append(name)
        return f"module {name}{body}endmodule"

    text = re.sub(r"^module\s+(\w+)(.*?)^endmodule", delay_outputs, text, flags=re.S | re.M)
    if "sg13g2_sdfrbpq_1" not in changed:
        print("FAIL delay models: the scan flop model was not changed")
        sys.exit(1)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"delay models: {args.delay} ns on the outputs of {len(changed)} flop and latch cells")


if __name__ == "__main__":
    main()
