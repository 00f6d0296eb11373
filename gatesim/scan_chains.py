import argparse
import json
import re
import sys
from collections import deque

from scan_netlist import (KIT_MODELS, SRAM_MODEL, Netlist, NetlistError, hierarchical, is_buffer, is_inverter,
                     is_scan_flop, is_tie, pin_directions)

CHAIN_LENGTH_MAX = 500
SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[hl])")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")


def fail(message):
    print(f"FAIL scan trace: {message}")
    sys.exit(1)


# CLOCK OF A FLOP
# The clock pin is traced back through buffers, inverters and clock gates to a port.
def clock_root(netlist, net):
    gated = False
    inverted = False
    for _ in range(64):
        driver = netlist.drivers.get(net)
        if driver is None:
            return "undriven", gated, inverted
        instance, pin = driver
        if instance == "port":
            return pin, gated, inverted
        cell = netlist.cells[instance]
        if is_buffer(cell):
            net = netlist.net(instance, "A")
        elif is_inverter(cell):
            inverted = not inverted
            net = netlist.net(instance, "A")
        elif CLOCK_GATE.match(cell):
            gated = True
            net = netlist.net(instance, "CLK")
        else:
            return f"cell {instance}", gated, inverted
    return "unresolved", gated, inverted


# FORWARD STEP
# From a net, the buffer and inverter tree is searched for scan data pins and scan_out ports,
# with the number of inversions on the way. Towards the ports the search also passes one AND
# cell, the clamp of a chain that leaves the switched domain.
def scan_loads(netlist, net, through_clamp=False):
    found = []
    queue = deque([(net, False, None, 0)])
    while queue:
        net, inverted, clamp, depth = queue.popleft()
        if depth > 64:
            fail(f"buffer tree deeper than 64 cells at {net}")
        for instance, pin in netlist.loads.get(net, []):
            if instance == "port":
                if pin.startswith("scan_out["):
                    found.append(("port", pin, inverted, clamp))
                continue
            cell = netlist.cells[instance]
            if is_scan_flop(cell) and pin == "SCD":
                found.append(("flop", instance, inverted, clamp))
            elif is_buffer(cell) and pin == "A":
                queue.append((netlist.net(instance, "X"), inverted, clamp, depth + 1))
            elif is_inverter(cell) and pin == "A":
                queue.append((netlist.net(instance, "Y"), not inverted, clamp, depth + 1))
            elif through_clamp and clamp is None and re.match(r"sg13g2_and2_", cell):
                enable = netlist.net(instance, "B" if pin == "A" else "A")
                queue.append((netlist.net(instance, "X"), inverted, (instance, enable), depth + 1))
    return found


# CONTROL FLOPS
# Flops whose value can reset a flop, clamp a chain or stop a clock: the combinational fan-in of
# every reset pin, of the chain clamps' enables and of the clock gates.
def fanin_flops(netlist, nets):
    flops = set()
    seen = set()
    queue = deque(nets)
    while queue:
        net = queue.popleft()
        if net in seen or net is None:
            continue
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] == "port":
            continue
        instance = driver[0]
        cell = netlist.cells[instance]
        if SEQUENTIAL.match(cell):
            flops.add(instance)
        elif is_tie(cell) or cell.startswith("RM_") or CLOCK_GATE.match(cell):
            continue
        else:
            for pin, pin_nets in netlist.pins[instance].items():
                if pin not in ("X", "Y"):
                    queue.extend(pin_nets)
    return flops


def trace(netlist):
    scan_ins = sorted((p for p in netlist.ports if p.startswith("scan_in[")), key=lambda p: int(p[8:-1]))
    if not scan_ins:
        fail("no scan_in ports")
    sequential = sorted(i for i, c in netlist.cells.items() if SEQUENTIAL.match(c))
    scan_flops = {i for i, c in netlist.cells.items() if is_scan_flop(c)}

    chains = []
    for port in scan_ins:
        bit = int(port[8:-1])
        out_port = f"scan_out[{bit}]"
        if out_port not in netlist.ports:
            fail(f"{out_port} missing")
        flops = []
        inverted_at = []          # inversions from scan_in to each flop
        net = port
        inverted = False
        visited = set()
        while True:
            flop_loads = [entry for entry in scan_loads(netlist, net) if entry[0] == "flop"]
            if len(flop_loads) > 1:
                fail(f"chain {bit}: {net} feeds {len(flop_loads)} scan data pins")
            if not flop_loads:
                break
            _, flop, step_inverted, _ = flop_loads[0]
            if flop in visited:
                fail(f"chain {bit}: loop at {flop}")
            visited.add(flop)
            inverted ^= step_inverted
            flops.append(flop)
            inverted_at.append(inverted)
            net = netlist.net(flop, "Q")
            if net is None:
                fail(f"chain {bit}: {flop} has no Q net")
        if not flops:
            fail(f"chain {bit}: {port} reaches no scan flop")

        ends = [entry for entry in scan_loads(netlist, net, through_clamp=True) if entry[0] == "port"]
        if [entry[1] for entry in ends] != [out_port]:
            reached = ", ".join(entry[1] for entry in ends) or "no scan_out port"
            fail(f"chain {bit}: traced from {port}, it ends at {flops[-1]}, which reaches {reached}")
        _, _, tail_inverted, clamp = ends[0]

        clocks = {}
        for flop in flops:
            root, gated, clock_inverted = clock_root(netlist, netlist.net(flop, "CLK"))
            key = root + (" gated" if gated else "") + (" inverted" if clock_inverted else "")
            clocks[key] = clocks.get(key, 0) + 1
        domains = {"SW" if flop.lstrip("\\").startswith("u_octet_sw.") else "AO" for flop in flops}
        chains.append({
            "bit": bit,
            "flops": flops,
            "inverted": inverted_at,
            "tail_inverted": tail_inverted,
            "clamp": clamp[0] if clamp else None,
            "clamp_enable": clamp[1] if clamp else None,
            "clocks": clocks,
            "domains": sorted(domains),
        })

    # COVERAGE
    place = {}
    for chain in chains:
        for flop in chain["flops"]:
            if flop in place:
                fail(f"{flop} in chains {place[flop]} and {chain['bit']}")
            place[flop] = chain["bit"]
    missing = [flop for flop in sequential if flop not in place]

    reset_nets = [netlist.net(flop, "RESET_B") for flop in scan_flops]
    enable_nets = [chain["clamp_enable"] for chain in chains if chain["clamp_enable"]]
    gate_nets = []
    for instance, cell in netlist.cells.items():
        if CLOCK_GATE.match(cell):
            gate_nets += [netlist.net(instance, pin) for pin in ("GATE", "SCE") if pin in netlist.pins[instance]]
    control = fanin_flops(netlist, reset_nets + enable_nets + gate_nets)

    # The first stage of a reset synchronizer loads a tie cell and feeds the second stage.
    for flop in scan_flops:
        source = netlist.drivers.get(netlist.net(flop, "D"))
        if source and source[0] != "port" and is_tie(netlist.cells[source[0]]):
            stage_loads = netlist.loads.get(netlist.net(flop, "Q"), [])
            if any(instance in control and pin == "D" for instance, pin in stage_loads):
                control.add(flop)
    control = sorted(control)

    return chains, sequential, missing, control


# TESTBENCH DATA
def write_include(folder, chains, control, flop_index):
    lines = []
    total = sum(len(chain["flops"]) for chain in chains)
    longest = max(len(chain["flops"]) for chain in chains)
    lines.append(f"localparam int CHAINS = {len(chains)};")
    lines.append(f"localparam int FLOPS = {total};")
    lines.append(f"localparam int LONGEST = {longest};")
    lines.append(f"localparam int CONTROLS = {len(control)};")
    with open(f"{folder}/chains_params.svh", "w") as handle:
        handle.write("\n".join(lines) + "\n")

    lines = []
    lines.append("task automatic load_chain_data;")
    position = 0
    for c, chain in enumerate(chains):
        clock = next(iter(chain["clocks"]))
        lines.append(f"  chain_port[{c}] = {chain['bit']};")
        lines.append(f"  chain_length[{c}] = {len(chain['flops'])};")
        lines.append(f"  chain_ring[{c}] = {1 if clock.startswith('ring_clk') else 0};")
        lines.append(f"  chain_switched[{c}] = {1 if chain['domains'] == ['SW'] else 0};")
        lines.append(f"  chain_first[{c}] = {position};")

        # Inversions from each flop's Q to the port, and from scan_in to the port
        to_port = chain["tail_inverted"]
        total_inverted = chain["inverted"][-1] ^ to_port
        lines.append(f"  chain_inverted[{c}] = {int(total_inverted)};")
        for m, flop in enumerate(chain["flops"]):
            flop_inverted = chain["inverted"][-1] ^ chain["inverted"][m] ^ to_port
            lines.append(f"  position_flop[{position + m}] = {flop_index[flop]}; "
                         f"position_inverted[{position + m}] = {int(flop_inverted)};")
        position += len(chain["flops"])
    lines.append("endtask")
    lines.append("")

    # Each flop is loaded through the D input of its model's flop primitive, which sets its start
    # value without using the chains under test.
    ordered = sorted(flop_index, key=flop_index.get)
    lines.append("task automatic force_start;")
    for flop in ordered:
        lines.append(f"  force dut.{hierarchical(flop)}.int_fwire_d = start_value[{flop_index[flop]}];")
    lines.append("endtask")
    lines.append("")
    lines.append("task automatic release_start;")
    for flop in ordered:
        lines.append(f"  release dut.{hierarchical(flop)}.int_fwire_d;")
    lines.append("endtask")
    lines.append("")

    lines.append("task automatic show_control(input int index);")
    lines.append("  case (index)")
    for i, flop in enumerate(control):
        lines.append(f"    {i}: $display(\"  control flop %0d: %0d rises, %0d falls, {flop.lstrip(chr(92))}\", "
                     f"index, control_rises[{i}], control_falls[{i}]);")
    lines.append("  endcase")
    lines.append("endtask")
    lines.append("")
    for i, flop in enumerate(control):
        q = f"dut.{hierarchical(flop)}.Q"
        lines.append(f"always @(posedge {q}) if (shifting) control_rises[{i}]++;")
        lines.append(f"always @(negedge {q}) if (shifting) control_falls[{i}]++;")
    with open(f"{folder}/chains.svh", "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True, help="folder for the chain list and the testbench include")
    args = parser.parse_args()

    try:
        directions = pin_directions([KIT_MODELS, SRAM_MODEL])
        netlist = Netlist(args.netlist, directions)
    except (NetlistError, OSError) as error:
        fail(str(error))
    chains, sequential, missing, control = trace(netlist)

    # REPORT
    problems = []
    report = []
    for chain in chains:
        length = len(chain["flops"])
        clocks = ", ".join(f"{key} {count}" for key, count in chain["clocks"].items())
        report.append(f"chain {chain['bit']:2d}  {length:4d} flops  {'/'.join(chain['domains'])}  clock {clocks}"
                      f"  clamp {chain['clamp'] or '-'}  first {chain['flops'][0]}  last {chain['flops'][-1]}")
        if length > CHAIN_LENGTH_MAX:
            problems.append(f"chain {chain['bit']} holds {length} flops, over {CHAIN_LENGTH_MAX}")
        # Flops behind the SW clock gate share core_clk, since the gate is open in test mode.
        roots = {re.sub(" gated$", "", key) for key in chain["clocks"]}
        if len(roots) != 1:
            problems.append(f"chain {chain['bit']} mixes clocks: {clocks}")
        elif roots - {"core_clk", "ring_clk"}:
            problems.append(f"chain {chain['bit']} has clock {clocks}")
        if len(chain["domains"]) != 1:
            problems.append(f"chain {chain['bit']} mixes power domains")
        if chain["domains"] == ["SW"] and not chain["clamp"]:
            problems.append(f"SW chain {chain['bit']} leaves without a clamp")
    for flop in missing:
        problems.append(f"{flop} ({netlist.cells[flop]}) is in no chain")
    control_missing = [flop for flop in control if flop in missing]
    if not control:
        problems.append("no control flops found")

    flop_index = {}
    for chain in chains:
        for flop in chain["flops"]:
            flop_index[flop] = len(flop_index)
    with open(f"{args.out}/chains.txt", "w") as handle:
        handle.write("\n".join(report) + "\n")
        handle.write(f"\ncontrol flops (fan-in of resets, chain clamps and clock gates): {len(control)}\n")
        for flop in control:
            handle.write(f"  {flop}  chain {next((c['bit'] for c in chains if flop in c['flops']), '-')}\n")
    with open(f"{args.out}/chains.json", "w") as handle:
        json.dump({"chains": chains, "control": control, "missing": missing}, handle, indent=1)
    write_include(args.out, chains, [f for f in control if f not in control_missing], flop_index)

    for line in report:
        print(line)
    print(f"control flops: {len(control)}, listed in {args.out}/chains.txt")
    for problem in problems[:40]:
        print(f"MISS  {problem}")
    lengths = [len(chain["flops"]) for chain in chains]
    figures = (f"{len(chains)} chains, {sum(lengths)} of {len(sequential)} flops, "
               f"lengths {min(lengths)} to {max(lengths)}, {len(control)} control flops")
    if problems:
        print(f"FAIL scan trace: {len(problems)} problems, {figures}")
        sys.exit(1)
    print(f"trace: {figures}")


if __name__ == "__main__":
    main()
