import argparse
import json
import re
import sys
from collections import deque

from scan_netlist import KIT_MODELS, SRAM_MODEL, Netlist, NetlistError, is_buffer, is_inverter, pin_directions

TIE_LOW = " wire gatesim_low;\n sg13g2_tielo gatesim_tie_low (.L_LO(gatesim_low));\n"
TIE_HIGH = " wire gatesim_high;\n sg13g2_tiehi gatesim_tie_high (.L_HI(gatesim_high));\n"


def fail(message):
    print(f"FAIL mutant: {message}")
    sys.exit(1)


# NETLIST EDITS
def instance_span(text, name):
    """Start and end of one instance statement."""
    escaped = re.escape(name) + (r"\s" if name.startswith("\\") else r"\b")
    matches = list(re.finditer(r"^\s*\w+\s+" + escaped + r"\s*\(", text, re.M))
    if len(matches) != 1:
        fail(f"{len(matches)} instances named {name}")
    return matches[0].start(), text.index(";", matches[0].end()) + 1


def rewire(text, name, pin, net):
    start, end = instance_span(text, name)
    changed, count = re.subn(r"\." + pin + r"\(\s*[^()]*?\s*\)", f".{pin}({net})", text[start:end])
    if count != 1:
        fail(f"pin {pin} of {name} not found")
    return text[:start] + changed + text[end:]


def add_cell(text, statement):
    """Adds a cell and its output wire ahead of the first instance."""
    match = re.search(r"^\s*(sg13g2_|RM_)\w+\s", text, re.M)
    return text[:match.start()] + statement + text[match.start():]


# TRACING
def nearest_flops(netlist, net):
    """Flops in the combinational fan-in of a net, nearest first."""
    found = []
    seen = {net}
    queue = deque([net])
    while queue:
        net = queue.popleft()
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] == "port":
            continue
        cell = netlist.cells[driver[0]]
        if cell.startswith("sg13g2_sdf"):
            found.append(driver[0])
            continue
        if cell.startswith(("sg13g2_tie", "RM_")) or "lgcp" in cell:
            continue
        for pin, nets in netlist.pins[driver[0]].items():
            for source in nets:
                if pin not in ("X", "Y") and source not in seen:
                    seen.add(source)
                    queue.append(source)
    return found


def port_driver_flop(netlist, port):
    net = port
    for _ in range(64):
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] == "port":
            fail(f"{port} is not driven from a cell")
        instance = driver[0]
        cell = netlist.cells[instance]
        if cell.startswith(("sg13g2_sdf", "sg13g2_df")):
            return instance
        if not (is_buffer(cell) or is_inverter(cell)):
            fail(f"{port} is driven through {cell} {instance}, not from a flop")
        net = netlist.net(instance, "A")
    fail(f"{port}: no flop within 64 cells")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["scd_tied", "sce_tied", "clamp_from_flop", "reset_lost"])
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--chains", help="chains.json of the good netlist, for the scan kinds")
    parser.add_argument("--port", default="ro_valid", help="control output whose flop loses its reset")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    chains = None
    if args.chains:
        with open(args.chains) as handle:
            chains = json.load(handle)["chains"]
    elif args.kind != "reset_lost":
        fail(f"{args.kind} needs --chains")

    if args.kind == "scd_tied":
        # The scan data pin of the middle flop of the first chain is tied low, which cuts the chain.
        chain = chains[0]
        flop = chain["flops"][len(chain["flops"]) // 2]
        text = rewire(add_cell(text, TIE_LOW), flop, "SCD", "gatesim_low")
        print(f"mutant scd_tied: SCD of {flop} (chain {chain['bit']}) tied low")

    elif args.kind == "sce_tied":
        # The middle flop of the first chain takes its functional input during the shift.
        chain = chains[0]
        flop = chain["flops"][len(chain["flops"]) // 2]
        text = rewire(add_cell(text, TIE_LOW), flop, "SCE", "gatesim_low")
        print(f"mutant sce_tied: SCE of {flop} (chain {chain['bit']}) tied low")

    elif args.kind == "clamp_from_flop":
        # The SW chain clamps take their enable straight from the nearest flop behind it, without
        # the test_mode override, so shifted bits clamp the chains.
        netlist = Netlist(args.netlist, pin_directions([KIT_MODELS, SRAM_MODEL]))
        clamped = [chain for chain in chains if chain["clamp"]]
        if not clamped:
            fail("no clamped chain")
        sources = nearest_flops(netlist, clamped[0]["clamp_enable"])
        if not sources:
            fail(f"no flop drives the clamp enable {clamped[0]['clamp_enable']}")
        source_net = netlist.net(sources[0], "Q")
        for chain in clamped:
            pin = "B" if netlist.net(chain["clamp"], "B") == chain["clamp_enable"] else "A"
            text = rewire(text, chain["clamp"], pin, source_net)
        print(f"mutant clamp_from_flop: {len(clamped)} chain clamps enabled from {sources[0]} ({source_net})")

    else:
        netlist = Netlist(args.netlist, pin_directions([KIT_MODELS, SRAM_MODEL]))
        flop = port_driver_flop(netlist, args.port)
        text = rewire(add_cell(text, TIE_HIGH), flop, "RESET_B", "gatesim_high")
        print(f"mutant reset_lost: RESET_B of {flop}, which drives {args.port}, tied high")

    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    try:
        main()
    except (NetlistError, OSError) as error:
        fail(str(error))
