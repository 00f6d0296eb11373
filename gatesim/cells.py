#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", re.S | re.M)
SPECIFY = re.compile(r"^\s*specify\b.*?^\s*endspecify\s*$", re.S | re.M)
DELAYED = re.compile(r"\bwire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;")
STATE = re.compile(r"^\s*(ihp_dff\w*|ihp_latch\w*)\s*\(", re.M)
OUTPUT_GATE = re.compile(r"^(\s*)(buf|not)\s*\(\s*(Q|Q_N)\s*,", re.M)


def convert(text, q_delay):
    converted = 0
    delayed_cells = []

    def module(match):
        nonlocal converted
        name, body = match.group(1), match.group(3)
        names = []
        for group in DELAYED.findall(body):
            names += [item.strip() for item in group.split(",")]

        # Icarus stops on the kit's edge paths with ifnone, so the specify blocks go. Without
        # them nothing drives the delayed copies that the timing checks would make, so each
        # copy is assigned from its pin.
        body, count = SPECIFY.subn("", body)
        if names:
            assigns = "".join(f"\tassign {item} = {item[len('delayed_'):]};\n" for item in names)
            body = body.rstrip() + "\n\n" + assigns + "\n"
        converted += count

        # With zero delays a clock buffer adds only delta cycles, so a flop behind more buffers
        # than the one that drives it sees the new value and a bit is lost. Flops and latches
        # therefore get a Q delay that is longer than any delta chain and far shorter than a
        # period. Clock gates keep zero delay, or the gated clock would arrive after the data.
        if STATE.search(body) and not name.startswith(("sg13g2_lgcp", "sg13g2_slgcp")):
            body, outputs = OUTPUT_GATE.subn(rf"\1\2 #({q_delay}) (\3,", body)
            if outputs == 0:
                raise SystemExit(f"cells.py: no Q output gate found in {name}")
            delayed_cells.append(name)
        return f"module {name} ({match.group(2)});{body}endmodule"

    text = MODULE.sub(module, text)
    if "specify" in text.replace("endspecify", ""):
        raise SystemExit("cells.py: a specify block is left")
    return text, converted, delayed_cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--q-delay", type=float, default=0.1, help="ns")
    arguments = parser.parse_args()

    text, converted, delayed_cells = convert(arguments.source.read_text(), arguments.q_delay)
    if converted < 50 or len(delayed_cells) < 10:
        raise SystemExit(f"cells.py: only {converted} modules and {len(delayed_cells)} flip-flops converted")
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    header = (f"// Run-time copy of {arguments.source.name} written by gatesim/cells.py: specify blocks\n"
              f"// removed and a Q delay of {arguments.q_delay} ns on {len(delayed_cells)} flip-flops and latches.\n")
    arguments.output.write_text(header + text)
    print(f"cells.py: {converted} cells, Q delay {arguments.q_delay} ns on {', '.join(delayed_cells)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
