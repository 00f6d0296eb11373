#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S", re.S)
SUPPLY_PINS = {"VDD", "VDD!", "VDDARRAY!"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


def instances(text):
    """Cell instances of a flat netlist as (cell, name, {pin: [nets]})."""
    items = tokens(text)
    position = 0
    while position < len(items):
        word = items[position]
        if word in KEYWORDS or word == ";":
            while items[position] != ";" and word != "endmodule":
                position += 1
            position += 1
            continue
        cell, name = word, items[position + 1]
        if items[position + 2] != "(":
            raise SystemExit(f"power_domain.py: cannot read the statement at {cell} {name}")
        position += 3
        pins = {}
        while items[position] != ")":
            if items[position] == ",":
                position += 1
                continue
            if items[position] != ".":
                raise SystemExit(f"power_domain.py: cannot read the pins of {name}")
            pin = items[position + 1].lstrip("\\")
            position += 3
            nets, depth, current = [], 1, []
            while depth:
                item = items[position]
                position += 1
                if item == "(":
                    depth += 1
                elif item == ")":
                    depth -= 1
                    if depth == 0:
                        break
                if item in "{},":
                    if current:
                        nets.append("".join(current))
                    current = []
                else:
                    current.append(item if not item.startswith("\\") else item + " ")
            if current:
                nets.append("".join(current))
            pins[pin] = nets
        position += 1
        if items[position] != ";":
            raise SystemExit(f"power_domain.py: no semicolon after {name}")
        position += 1
        yield cell, name, pins


def cell_models(paths):
    """Output pins of every model, and the names of those that hold state in a kit primitive."""
    outputs = {}
    sequential = set()
    for path in paths:
        text = re.sub(r"//[^\n]*", " ", path.read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", match.group(2)):
                names |= {item.strip() for item in declaration.group(1).split(",")}
            outputs[match.group(1)] = names
            if re.search(r"^\s*ihp_(dff|latch)\w*\s*\(", match.group(2), re.M):
                sequential.add(match.group(1))
    return outputs, sequential


def reference(net):
    """A hierarchical reference to a net of the top module."""
    net = net.strip()
    if net.startswith("\\"):
        return "dut." + net.rstrip() + " "
    return "dut." + net


def memory_tasks(memories):
    """Random contents for every bank, and a stuck bit that is set again after every write edge
    of its bank, so every later read returns the stuck value."""
    lines = ["task memories_random;", "  integer word;", "  begin"]
    for name in memories:
        path = reference(name)
        lines.append(f"    for (word = 0; word < 512; word = word + 1) {path}.memory[word] = $random;")
        lines.append(f"    {path}.A_DOUT = $random;")
        lines.append(f"    {path}.B_DOUT = $random;")
    lines += ["  end", "endtask", ""]

    banks = {}
    for name in memories:
        match = re.search(r"u_octet_(ao|sw)\.g_acc\[(\d)\]\.", name)
        if not match:
            raise SystemExit(f"power_domain.py: cannot tell the bank of {name}")
        banks[(8 if match.group(1) == "sw" else 0) + int(match.group(2)) + 1] = name
    if sorted(banks) != list(range(1, 17)):
        raise SystemExit(f"power_domain.py: banks {sorted(banks)} found, not 1 to 16")
    lines += ["task memory_stuck_bit(input integer bank, input integer word, input integer bit_index, input value);",
              "  begin", "    case (bank)"]
    for bank in range(1, 17):
        path = reference(banks[bank])
        lines += [f"      {bank}: forever begin",
                  f"        {path}.memory[word][bit_index] = value;",
                  f"        @(posedge {path}.A_CLK);",
                  "        #0.001;",
                  "      end"]
    lines += ["    endcase", "  end", "endtask"]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path)
    parser.add_argument("--netlist-pg", type=Path)
    parser.add_argument("--models", type=Path, nargs="+")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--no-crossings", action="store_true", help="fail on an unclamped crossing")
    parser.add_argument("--rtl", action="store_true", help="only the bank tasks, for the RTL's bank instances")
    arguments = parser.parse_args()

    # The RTL names its banks as the flat netlist does, without the escapes.
    if arguments.rtl:
        names = [f"u_octet_{octet}.g_acc[{index}].u_acc.u_ram.u_sram" for octet in ("ao", "sw") for index in range(8)]
        lines = ["// Generated by gatesim/power_domain.py for the RTL, do not edit."] + memory_tasks(names)
        arguments.out.parent.mkdir(parents=True, exist_ok=True)
        arguments.out.write_text("\n".join(lines) + "\n")
        print("power_domain.py: bank tasks for the RTL")
        return 0
    if not (arguments.netlist and arguments.netlist_pg and arguments.models):
        parser.error("give --netlist, --netlist-pg and --models, or --rtl")

    switched = {}
    for cell, name, pins in instances(arguments.netlist_pg.read_text()):
        supplies = {pin: nets for pin, nets in pins.items() if pin in SUPPLY_PINS}
        if any(nets == ["VDD_SW"] for nets in supplies.values()):
            switched[name] = cell

    outputs, sequential = cell_models(arguments.models)
    forced_nets = []
    states = []
    memories = []
    all_memories = []
    seen = set()
    found = set()
    drivers = {}
    loads = {}
    cells = {}
    for cell, name, pins in instances(arguments.netlist.read_text()):
        cells[name] = (cell, pins)
        for pin, nets in pins.items():
            for net in nets:
                if pin in outputs.get(cell, ()):
                    drivers[net.strip()] = name
                else:
                    loads.setdefault(net.strip(), []).append(name)
        if cell.startswith("RM_IHPSG13"):
            all_memories.append(name)
        if name not in switched:
            continue
        found.add(name)
        if cell not in outputs:
            raise SystemExit(f"power_domain.py: no model for cell {cell} of {name}")
        for pin in sorted(outputs[cell]):
            for net in pins.get(pin, []):
                if re.fullmatch(r"\d+'[bBhHdD].*|\d+", net):
                    raise SystemExit(f"power_domain.py: output {name}.{pin} drives a constant")
                if net not in seen:
                    seen.add(net)
                    forced_nets.append(net)
        if cell.startswith("RM_IHPSG13"):
            memories.append(name)
        elif cell in sequential:
            states.append(name)

    missing = [name for name in switched if name not in found and outputs.get(switched[name])]
    if missing:
        raise SystemExit(f"power_domain.py: {len(missing)} PD_SW cells with outputs are not in the "
                         f"simulation netlist, for example {missing[0]}")
    if not forced_nets or not memories or not states:
        raise SystemExit(f"power_domain.py: PD_SW has {len(forced_nets)} output nets, {len(states)} "
                         f"flip-flops and {len(memories)} SRAMs, which cannot be the switched domain")

    # Scan outputs whose chain ends on a PD_SW flop, traced back through buffers and clamps. Repair
    # may swap a clamp's inputs and buffer the enable, so the chain is the input that does not
    # lead back through buffers to the isolation enable sw_iso_n.
    def through_buffers(net):
        for _ in range(40):
            if net not in drivers:
                return net
            cell, pins = cells[drivers[net]]
            if not cell.startswith("sg13g2_buf_") or "A" not in pins:
                return net
            net = pins["A"][0].strip()
        return net

    switched_scan = 0
    for bit in range(16):
        net = f"scan_out[{bit}]"
        for _ in range(40):
            if net not in drivers:
                raise SystemExit(f"power_domain.py: nothing drives {net}")
            name = drivers[net]
            cell, pins = cells[name]
            if cell in sequential:
                break
            inputs = ["A"]
            if "clamp" in name and re.match(r"sg13g2_(and|or)2_", cell):
                inputs = [pin for pin in ("A", "B") if pin in pins
                          and through_buffers(pins[pin][0].strip()) != "sw_iso_n"]
            if len(inputs) != 1 or inputs[0] not in pins:
                raise SystemExit(f"power_domain.py: cannot trace scan_out[{bit}] through {cell}")
            net = pins[inputs[0]][0].strip()
        else:
            raise SystemExit(f"power_domain.py: scan_out[{bit}] does not end on a flip-flop")
        if drivers[net] in switched:
            switched_scan |= 1 << bit

    # PD_SW nets into always-on cells other than the isolation clamps, which are found by name.
    # An antenna diode has no output and passes nothing on, wherever it lies.
    crossings = []
    for net in forced_nets:
        for load in loads.get(net.strip(), []):
            cell = cells[load][0]
            clamp = "clamp" in load and re.match(r"sg13g2_(and|or)2_", cell)
            if load not in switched and not clamp and not cell.startswith("sg13g2_antenna"):
                crossings.append(f"{net.strip()} -> {load.strip()} ({cell})")
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    (arguments.out.parent / "crossings.txt").write_text("".join(line + "\n" for line in crossings))

    lines = ["// Generated by gatesim/power_domain.py from the netlist with supply pins, do not edit.",
             f"// {len(switched)} PD_SW cells, {len(forced_nets)} output nets, {len(states)} flip-flops "
             f"and latches, {len(memories)} SRAMs",
             f"localparam int SW_CELLS = {len(switched)};",
             f"localparam int SW_NETS = {len(forced_nets)};",
             f"localparam int SW_STATES = {len(states)};",
             f"localparam int SW_MEMORIES = {len(memories)};",
             f"localparam int SW_CROSSINGS = {len(crossings)};",
             f"localparam string SW_CROSSING_FIRST = \"{crossings[0].replace(chr(92), '') if crossings else ''}\";",
             "",
             "task sw_outputs_unknown;",
             "  begin"]
    lines += [f"    force {reference(net)}= 1'bx;" for net in forced_nets]
    lines += ["  end", "endtask", "", "task sw_outputs_release;", "  begin"]
    lines += [f"    release {reference(net)};" for net in forced_nets]
    lines += ["  end", "endtask", "",
              "// A change on a cell's notifier makes its state unknown, as the kit's primitives define.",
              "task sw_state_lost;", "  integer word;", "  begin"]
    for name in states:
        path = reference(name)
        lines.append(f"    {path}.notifier = ({path}.notifier === 1'b0);")
    for name in memories:
        path = reference(name)
        lines.append(f"    for (word = 0; word < 512; word = word + 1) {path}.memory[word] = 32'bx;")
        lines.append(f"    {path}.A_DOUT = 32'bx;")
        lines.append(f"    {path}.B_DOUT = 32'bx;")
    lines += ["  end", "endtask", "",
              "function integer sw_states_unknown;", "  input dummy;", "  begin", "    sw_states_unknown = 0;"]
    for name in states:
        lines.append(f"    sw_states_unknown = sw_states_unknown + ({reference(name)}.int_fwire_IQ === 1'bx);")
    lines += ["  end", "endfunction", "",
              "function integer sw_words_unknown;", "  input dummy;", "  integer word;", "  begin",
              "    sw_words_unknown = 0;"]
    for name in memories:
        lines.append(f"    for (word = 0; word < 512; word = word + 1)")
        lines.append(f"      sw_words_unknown = sw_words_unknown + ((^{reference(name)}.memory[word]) === 1'bx);")
    lines += ["  end", "endfunction", ""] + memory_tasks(all_memories)
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")
    print(f"power_domain.py: {len(switched)} PD_SW cells, {len(forced_nets)} output nets, "
          f"{len(states)} flip-flops and latches, {len(memories)} of {len(all_memories)} SRAMs, "
          f"scan outputs {switched_scan:04x} end in PD_SW, {len(crossings)} unclamped crossings")
    if arguments.no_crossings and crossings:
        print(f"power_domain.py: {len(crossings)} always-on inputs are driven from PD_SW without a clamp, "
              f"for example {crossings[0]}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
