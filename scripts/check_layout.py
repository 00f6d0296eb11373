import argparse
import csv
import glob
import heapq
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

# IR DROP
SUPPLY_VOLTS = 1.08
SUPPLY_NETS = {"VDD": SUPPLY_VOLTS, "VDD_SW": SUPPLY_VOLTS, "VSS": 0.0}
IR_LIMIT_PCT = 1.6            # 2% at 1.25 times the heaviest load, measured at that load
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

# TOPMETAL2 SPACING
TOPMETAL2 = (134, 0)
TOPMETAL2_FILL = (134, 22)
INDUCTOR = (27, 0)
KIT_RULES = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json"

# PINS
SOUTH_LAYER = "Metal2"
WEST_LAYER = "Metal3"
SOUTH_PIN_COUNT = 614
SCAN_BUSES = ("scan_in", "scan_out")

# OUTLINE
PLAN_DIE_UM = (3200.0, 2000.0)
DIE_TOLERANCE = 0.05          # the plan gives the die as "about"


class Report:
    def __init__(self, name):
        self.name = name
        self.failed = []

    def check(self, item, ok, text):
        print(f"{'PASS' if ok else 'MISS'}  {item:14s} {text}")
        if not ok:
            self.failed.append(item)

    def info(self, item, text):
        print(f"INFO  {item:14s} {text}")

    def skip(self, item, text):
        print(f"SKIP  {item:14s} {text}")

    def finish(self, summary):
        verdict = "FAIL" if self.failed else "PASS"
        print(f"{verdict} {self.name}: {summary}")
        return 1 if self.failed else 0


class CannotRun(Exception):
    pass


def read_table(path, header):
    if not os.path.isfile(path):
        raise CannotRun(f"no file {path}")
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        first = next(rows, None)
        if first is None or [field.strip() for field in first] != header:
            raise CannotRun(f"{path} does not begin with the header {','.join(header)}")
        for number, row in enumerate(rows, 2):
            if len(row) != len(header):
                raise CannotRun(f"{path}:{number} has {len(row)} fields, not {len(header)}")
            yield number, row


def number(path, line, text):
    try:
        value = float(text)
    except ValueError:
        raise CannotRun(f"{path}:{line} has '{text}' where a number belongs") from None
    if not math.isfinite(value):
        raise CannotRun(f"{path}:{line} has '{text}' where a number belongs")
    return value


# IR DROP BY NET
def segment_of(layer_a, layer_b):
    layers = {layer_a, layer_b}
    if "TopMetal2" in layers:
        return "taps"
    if layers == {"TopMetal1"}:
        return "TopMetal1"
    if layers == {"Metal5"}:
        return "Metal5"
    return "vias and rails"


def tap_currents(path):
    parent = {}

    def find(node):
        while parent.setdefault(node, node) != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    segments = {}
    feeds = []
    for line, row in read_table(path, CURRENT_HEADER):
        first = (row[0], number(path, line, row[1]), number(path, line, row[2]))
        second = (row[3], number(path, line, row[4]), number(path, line, row[5]))
        current = number(path, line, row[6])
        if current < 0:
            raise CannotRun(f"{path}:{line} has a negative current")
        segment = segment_of(first[0], second[0])
        count, largest = segments.get(segment, (0, 0.0))
        segments[segment] = (count + 1, max(largest, current))
        if first[0] == second[0] == "TopMetal2":
            parent[find(first)] = find(second)
        elif {first[0], second[0]} == {"TopMetal1", "TopMetal2"}:
            feeds.append((first if first[0] == "TopMetal2" else second, current))
    if not segments:
        raise CannotRun(f"{path} lists no segment")

    taps = {}
    for node, current in feeds:
        root = find(node)
        total, xs, ys = taps.get(root, (0.0, [], []))
        xs.append(node[1])
        ys.append(node[2])
        taps[root] = (total + current, xs, ys)
    listed = sorted(((sum(xs) / len(xs), sum(ys) / len(ys), total) for total, xs, ys in taps.values()),
                    key=lambda tap: (round(tap[0], -2), tap[1]))
    return segments, listed


def run_ir(args):
    report = Report("ir")
    folder = os.path.join(args.signoff_out, "ir")
    limit_mv = 1e3 * SUPPLY_VOLTS * IR_LIMIT_PCT / 100
    print(f"sign-off output {args.signoff_out}, limit {limit_mv:.2f} mV ({IR_LIMIT_PCT}% of {SUPPLY_VOLTS} V)")
    figures = []
    for net, volts in SUPPLY_NETS.items():
        path = os.path.join(folder, f"{net}.voltage.csv")
        worst = None
        pins = 0
        for line, row in read_table(path, VOLTAGE_HEADER):
            drop = abs(number(path, line, row[5]) - volts)
            pins += 1
            if worst is None or drop > worst[0]:
                worst = (drop, row[0].replace("\\", ""), row[1], number(path, line, row[3]), number(path, line, row[4]))
        if worst is None:
            raise CannotRun(f"{path} holds no pin")
        drop, instance, terminal, x, y = worst
        share = 100 * drop / SUPPLY_VOLTS
        report.check(f"drop {net}", 1e3 * drop <= limit_mv,
                     f"{1e3 * drop:.2f} mV ({share:.2f}%) at {instance}/{terminal} ({x:.1f}, {y:.1f}) um, "
                     f"worst of {pins} pins (limit {limit_mv:.2f} mV)")
        figures.append(f"{net} {1e3 * drop:.2f} mV ({share:.2f}%)")

        segments, taps = tap_currents(os.path.join(folder, f"{net}.current.csv"))
        for segment in ("taps", "TopMetal1", "Metal5", "vias and rails"):
            count, largest = segments.get(segment, (0, 0.0))
            report.info(f"current {net}", f"{segment}: {count} segments, largest {1e3 * largest:.2f} mA")
        if not taps:
            report.check(f"taps {net}", False, "no current enters over a TopMetal2 tap")
        for x, y, current in taps:
            report.info(f"tap {net}", f"({x:.1f}, {y:.1f}) um: {1e3 * current:.2f} mA through TopVia2")
        report.info(f"taps {net}", f"{len(taps)} taps carry {1e3 * sum(current for _, _, current in taps):.2f} mA in all")

    report.skip("density", "current density not judged: the current files give no wire width or cut count")
    return report.finish(", ".join(figures) + f" against {limit_mv:.2f} mV")


# IR DROP BY SEGMENT
# scripts/ir_segments.tcl solves each rail with the flow's grid analysis and keeps the solver's
# dump, since its voltage file holds the cell pins alone. The plan's segments are taps and
# TopMetal1 (TopMetal2, TopVia2, TopMetal1, TopVia1), Metal5, and vias and rails (Via4 down to
# the cell pins).
SEGMENT_SHARES = [("taps and TopMetal1", 0.4), ("Metal5", 1.4), ("vias and rails", 0.2)]
SEGMENT_ITEMS = ("TopMetal1", "Metal5", "vias")
HEAVIEST_SCALE = 1.25         # the limit holds at 1.25 times the heaviest load
HEAVIEST_LIMIT_PCT = 2.0
NEEDED_LAYERS = ("TopMetal2", "TopMetal1", "Metal5", "Metal1")
TAP_COUNTS = {"VDD": 6, "VDD_SW": 4, "VSS": 6}
VIA_NAMES = {("Metal1", "Metal2"): "Via1", ("Metal2", "Metal3"): "Via2", ("Metal3", "Metal4"): "Via3",
             ("Metal4", "Metal5"): "Via4", ("Metal5", "TopMetal1"): "TopVia1", ("TopMetal1", "TopMetal2"): "TopVia2"}
NODE_LINE = re.compile(r"(\d+): ((Node|ITerm Node|BPin Node|Source Node): \(([-0-9.]+), ([-0-9.]+)\) on (\w+)(?:: (\S+))?)")
VOLTAGE_LINE = re.compile(r"V\[(\d+)\] = (\S+)")
REPORT_LINE = re.compile(r"(Net|Total power|Worstcase IR drop)\s*: (\S+)(?: [VW])?")
RESISTANCE_LINE = re.compile(r"  (\w+): (\S+) Ohm per (square|cut)")
KIT_LINE = re.compile(r"resistance: (\w+)\s+database (\S+), kit (\S+)")
ROOT_VOLTS = 1e-9
LAYER_RANK = {"Metal1": 1, "Metal2": 2, "Metal3": 3, "Metal4": 4, "Metal5": 5, "TopMetal1": 6, "TopMetal2": 7}
GRID_RANK = 5


def grid_log(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no log {path}")
    kit = {}
    used = {}
    reports = {}
    net = None
    with open(path) as stream:
        for line in stream:
            line = line.rstrip("\n")
            if line.startswith("Error"):
                raise CannotRun(f"{path}: {line}")
            match = KIT_LINE.fullmatch(line)
            if match:
                kit[match.group(1)] = float(match.group(3))
                continue
            match = RESISTANCE_LINE.fullmatch(line)
            if match:
                used.setdefault(match.group(1), set()).add(float(match.group(2)))
                continue
            match = REPORT_LINE.fullmatch(line.strip())
            if match and match.group(1) == "Net":
                net = match.group(2)
                reports[net] = {}
            elif match and net:
                reports[net][match.group(1)] = number(path, 0, match.group(2))
    return kit, used, reports


def grid_dump(folder, net, supply):
    nodes = os.path.join(folder, net, "psm_nodes.txt")
    voltages = os.path.join(folder, net, "psm_V.txt")
    connections = os.path.join(folder, net, "psm_cond.txt")
    for path in (nodes, voltages, connections):
        if not os.path.isfile(path):
            raise CannotRun(f"no solver dump {path}")

    index = {}
    kinds = []
    layers = []
    points = []
    names = []
    with open(nodes) as stream:
        for line, text in enumerate(stream, 1):
            match = NODE_LINE.fullmatch(text.rstrip("\n"))
            if not match or int(match.group(1)) != len(kinds):
                raise CannotRun(f"{nodes}:{line} cannot be read")
            if match.group(3) != "Source Node":
                index[match.group(2)] = len(kinds)
            kinds.append(match.group(3))
            layers.append(match.group(6))
            points.append((float(match.group(4)), float(match.group(5))))
            names.append(match.group(7))
    count = len(kinds)
    drops = [0.0] * count
    with open(voltages) as stream:
        for line, text in enumerate(stream, 1):
            match = VOLTAGE_LINE.fullmatch(text.rstrip("\n"))
            if not match or int(match.group(1)) != line - 1 or line > count:
                raise CannotRun(f"{voltages}:{line} cannot be read")
            value = number(voltages, line, match.group(2))
            # A source's entry is the current that it delivers, not a voltage.
            drops[line - 1] = value if kinds[line - 1] == "Source Node" else abs(supply - value)
    if line != count:
        raise CannotRun(f"{voltages} holds {line} values for {count} nodes")

    neighbours = [[] for _ in range(count)]
    with open(connections) as stream:
        for line, text in enumerate(stream, 1):
            ends, _, value = text.rstrip("\n").rpartition(": ")
            first, _, second = ends.partition(" -> ")
            if first not in index or second not in index:
                raise CannotRun(f"{connections}:{line} names a node that {nodes} does not hold")
            conductance = number(connections, line, value)
            a, b = index[first], index[second]
            neighbours[a].append((b, conductance))
            neighbours[b].append((a, conductance))
    return kinds, layers, points, names, drops, neighbours


def step_name(kinds, layers, a, b):
    if "ITerm Node" in (kinds[a], kinds[b]):
        return "pin"
    if layers[a] == layers[b]:
        return layers[a]
    return VIA_NAMES.get((layers[a], layers[b])) or VIA_NAMES.get((layers[b], layers[a])) or f"{layers[a]} to {layers[b]}"


def segment_of_step(step):
    if step in ("TopMetal2", "TopVia2", "TopMetal1", "TopVia1"):
        return 0
    if step == "Metal5":
        return 1
    return 2


# The rails run beside the Metal5 straps and carry part of the current across the die too, so a
# path from a cell to a tap could run along a rail for a millimetre. The split therefore keeps the
# plan's chain apart. On the grid (Metal5 and above) each node follows the grid connection that
# brings it the most current, back to a tap. Below it, a node belongs to the grid node of least
# resistance from it, and its drop over that node's drop is vias and rails. A node without
# current, such as the end of a rail under fill cells, can sit a few picovolts below all of its
# neighbours. Such nodes are reached last from a neighbour already split. Each node's three parts
# add up to its drop exactly.
def split_drops(kinds, layers, drops, neighbours):
    count = len(kinds)
    grid = [kind in ("Node", "BPin Node") and LAYER_RANK.get(layer, 0) >= GRID_RANK for kind, layer in zip(kinds, layers)]
    parent = [-1] * count
    parts = [None] * count

    def attach(node):
        best = None
        for other, conductance in neighbours[node]:
            if grid[other] and parts[other] is not None:
                current = (drops[node] - drops[other]) * conductance
                if best is None or current > best[0]:
                    best = (current, other)
        if best is None:
            return False
        other = best[1]
        parent[node] = other
        split = list(parts[other])
        split[segment_of_step(step_name(kinds, layers, node, other))] += drops[node] - drops[other]
        parts[node] = tuple(split)
        return True

    deferred = []
    for node in sorted((node for node in range(count) if grid[node]), key=drops.__getitem__):
        if drops[node] <= ROOT_VOLTS:
            parts[node] = (0.0, 0.0, 0.0)
        elif not attach(node):
            deferred.append(node)
    queue = [node for node in deferred if any(grid[other] and parts[other] is not None for other, _ in neighbours[node])]
    while queue:
        node = queue.pop()
        if parts[node] is None and attach(node):
            queue.extend(other for other, _ in neighbours[node] if grid[other] and parts[other] is None)

    # Below the grid
    distance = [math.inf] * count
    top = [-1] * count
    heap = []
    for node in range(count):
        if grid[node] and parts[node] is not None:
            distance[node] = 0.0
            top[node] = node
            heap.append((0.0, node))
    heapq.heapify(heap)
    while heap:
        ohms, node = heapq.heappop(heap)
        if ohms > distance[node]:
            continue
        for other, conductance in neighbours[node]:
            if grid[other] or kinds[other] == "Source Node":
                continue
            if conductance <= 0:
                raise CannotRun(f"a connection on {layers[node]} has a conductance of {conductance}")
            reach = ohms + 1 / conductance
            if reach < distance[other]:
                distance[other] = reach
                parent[other] = node
                top[other] = top[node]
                heapq.heappush(heap, (reach, other))
    for node in range(count):
        if not grid[node] and top[node] >= 0:
            parts[node] = (parts[top[node]][0], parts[top[node]][1], drops[node] - drops[top[node]])
    stranded = [node for node in range(count) if kinds[node] != "Source Node" and parts[node] is None]
    return grid, parent, parts, stranded


def taps_of(kinds, points, drops):
    sources = [(points[node], -drops[node]) for node in range(len(kinds)) if kinds[node] == "Source Node"]
    xs = [x for x, _ in (point for point, _ in sources)]
    middle = (min(xs) + max(xs)) / 2 if xs and max(xs) - min(xs) > 1000 else None
    taps = []
    for (x, y), current in sorted(sources, key=lambda source: (source[0][0] > (middle or 0), source[0][1])):
        side = "east" if middle is None or x > middle else "west"
        if taps and taps[-1][0] == side and y - taps[-1][2] <= 35:
            taps[-1][2] = y
            taps[-1][3] += current
            taps[-1][4] += 1
        else:
            taps.append([side, y, y, current, 1])
    return taps


def place(node, names, layers, points):
    return f"{names[node] or layers[node]} ({points[node][0]:.1f}, {points[node][1]:.1f}) um"


def run_ir_segments(args):
    report = Report("ir-segments")
    folder = args.folder
    kit, used, reports = grid_log(os.path.join(folder, "ir_segments.log"))
    load_path = os.path.join(folder, "load.tsv")
    if not os.path.isfile(load_path):
        raise CannotRun(f"no file {load_path}")
    with open(load_path) as stream:
        rows = [line.rstrip("\n").split("\t") for line in stream]
    if len(rows) != 2 or rows[0] != ["scale", "instances", "total_w", "macro_w", "powers", "database"] or len(rows[1]) != 6:
        raise CannotRun(f"{load_path} is not one row of scale, instances, total_w, macro_w, powers and database")
    row = rows[1]
    scale = number(load_path, 2, row[0])
    factor = HEAVIEST_SCALE / scale
    limit_mv = 10 * SUPPLY_VOLTS * HEAVIEST_LIMIT_PCT
    shares_mv = [(name, 10 * SUPPLY_VOLTS * points) for name, points in SEGMENT_SHARES]
    print(f"grid analysis {folder} on {row[5]}, load {row[4]} times {scale:g}; figures at {HEAVIEST_SCALE} times "
          f"the load, limit {limit_mv:.2f} mV ({HEAVIEST_LIMIT_PCT}% of {SUPPLY_VOLTS} V), shares "
          + ", ".join(f"{name} {mv:.2f} mV" for name, mv in shares_mv))
    report.info("load", f"{int(number(load_path, 2, row[1]))} instances, {1e3 * number(load_path, 2, row[2]):.2f} mW "
                f"({1e3 * number(load_path, 2, row[3]):.2f} mW in SRAMs) at {scale:g} times sign-off's power")

    wrong = [f"{layer} {sorted(values)} against {kit.get(layer)}" for layer, values in sorted(used.items())
             if layer in kit and values != {kit[layer]}]
    if not kit or not used:
        raise CannotRun("the log lists no layer resistance of the kit or of the solver")
    report.check("resistance", not wrong, "the solver used the kit's figures: "
                 + ", ".join(f"{layer} {kit[layer]:g}" for layer in kit)
                 + (f"; differing: {'; '.join(wrong)}" if wrong else ""))

    figures = []
    for net, supply in SUPPLY_NETS.items():
        if net not in reports or "Worstcase IR drop" not in reports[net]:
            raise CannotRun(f"the log holds no IR report for {net}")
        kinds, layers, points, names, drops, neighbours = grid_dump(folder, net, supply)

        # Layers
        by_layer = {}
        for node, kind in enumerate(kinds):
            if kind == "Node":
                count, worst = by_layer.get(layers[node], (0, 0.0))
                by_layer[layers[node]] = (count + 1, max(worst, drops[node]))
        missing = [layer for layer in NEEDED_LAYERS if layer not in by_layer]
        report.check(f"nodes {net}", not missing, ", ".join(f"{layer} {count} ({1e3 * factor * worst:.2f} mV)"
                                                           for layer, (count, worst) in by_layer.items())
                     + (f"; no node on {', '.join(missing)}" if missing else ""))

        # Taps
        taps = taps_of(kinds, points, drops)
        delivered = sum(tap[3] for tap in taps)
        drawn = reports[net].get("Total power", 0.0) / SUPPLY_VOLTS
        report.check(f"sources {net}", len(taps) == TAP_COUNTS[net] and abs(abs(delivered) - drawn) <= 0.01 * drawn,
                     ", ".join(f"{side} y {(low + high) / 2:.0f} {1e3 * abs(current) * factor:.2f} mA ({nodes} nodes)"
                               for side, low, high, current, nodes in taps)
                     + f"; {1e3 * abs(delivered) * factor:.2f} mA in all for a load of {1e3 * drawn * factor:.2f} mA")

        # Worst pin against the solver's own report
        grid_worst = max((drops[node] for node, kind in enumerate(kinds) if kind == "Node"), default=None)
        pin_worst = max((node for node, kind in enumerate(kinds) if kind == "ITerm Node"), key=drops.__getitem__, default=None)
        if grid_worst is None or pin_worst is None:
            raise CannotRun(f"the dump of {net} holds no grid node or no cell pin")
        logged = reports[net]["Worstcase IR drop"]
        pin_file = max((abs(supply - number(os.path.join(folder, f"{net}.voltage.csv"), line, row[5]))
                        for line, row in read_table(os.path.join(folder, f"{net}.voltage.csv"), VOLTAGE_HEADER)), default=None)
        agree = abs(grid_worst - logged) <= 0.006 * logged + 1e-6 and pin_file is not None and abs(pin_file - drops[pin_worst]) <= 2e-6
        report.check(f"dump {net}", agree, f"worst grid node {1e3 * grid_worst:.3f} mV (solver's report {1e3 * logged:.3f} mV), "
                     f"worst pin {1e3 * drops[pin_worst]:.3f} mV (voltage file {1e3 * (pin_file or 0):.3f} mV), at {scale:g} times")

        # Split
        grid, parent, parts, stranded = split_drops(kinds, layers, drops, neighbours)
        if stranded:
            node = stranded[0]
            raise CannotRun(f"{len(stranded)} nodes of {net} reach no tap, first {kinds[node]} "
                            f"({points[node][0]}, {points[node][1]}) on {layers[node]}")
        worst = max((node for node, kind in enumerate(kinds) if kind in ("Node", "ITerm Node")), key=drops.__getitem__)
        total_mv = 1e3 * factor * drops[worst]
        report.check(f"drop {net}", total_mv <= limit_mv,
                     f"{total_mv:.2f} mV ({100 * total_mv / (1e3 * SUPPLY_VOLTS):.2f}%) at {place(worst, names, layers, points)} "
                     f"(limit {limit_mv:.2f} mV)")
        steps = {}
        node = worst
        while parent[node] >= 0:
            step = step_name(kinds, layers, node, parent[node])
            steps[step] = steps.get(step, 0.0) + drops[node] - drops[parent[node]]
            node = parent[node]
        report.info(f"split {net}", "at that node " + ", ".join(f"{name} {1e3 * factor * part:.2f}"
                                                                for (name, _), part in zip(SEGMENT_SHARES, parts[worst]))
                    + " mV; by step " + ", ".join(f"{step} {1e3 * factor * drop:.3f}" for step, drop in steps.items())
                    + f" mV, from the tap at ({points[node][0]:.1f}, {points[node][1]:.1f}) um")
        segment_figures = []
        for position, (name, share_mv) in enumerate(shares_mv):
            top = max((node for node in range(len(kinds)) if parts[node] is not None), key=lambda node: parts[node][position])
            part_mv = 1e3 * factor * parts[top][position]
            report.check(f"{SEGMENT_ITEMS[position]} {net}", part_mv <= share_mv,
                         f"{name} up to {part_mv:.2f} mV at {place(top, names, layers, points)} (share {share_mv:.2f} mV, "
                         f"{SEGMENT_SHARES[position][1]} of the {HEAVIEST_LIMIT_PCT:g}%), {part_mv / HEAVIEST_SCALE:.2f} mV "
                         f"at the workload's own power")
            segment_figures.append(f"{part_mv:.2f}")
        figures.append(f"{net} {total_mv:.2f} mV ({'/'.join(segment_figures)})")
    return report.finish(", ".join(figures) + f" at {HEAVIEST_SCALE} times the load against {limit_mv:.2f} mV "
                         f"(largest taps and TopMetal1/Metal5/vias and rails parts)")


# TOPMETAL2 SPACING
def kit_rule():
    path = os.path.join(os.environ.get("PDK_ROOT", ""), KIT_RULES)
    if not os.path.isfile(path):
        raise CannotRun(f"no kit rule file at {path}")
    with open(path) as stream:
        rules = json.load(stream)["drc_rules"]
    return path, float(rules["TM2_bR"]), float(rules["TM2_bR_w"]), float(rules["TM2_bR_cr"])


def run_tm2(args):
    import klayout.db as db

    report = Report("tm2")
    path, space, width, run = kit_rule()
    print(f"GDS {args.gds}; TM2.bR from {path}: {space} um between TopMetal2 lines where one is wider than "
          f"{width} um and they run side by side for more than {run} um")
    if not os.path.isfile(args.gds):
        raise CannotRun(f"no GDS at {args.gds}")
    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CannotRun(f"{args.gds} has {len(tops)} top cells")
    top = tops[0]
    dbu = layout.dbu

    def region(layer):
        index = layout.find_layer(*layer)
        return db.Region() if index is None else db.Region(top.begin_shapes_rec(index))

    drawn = region(TOPMETAL2)
    fill = region(TOPMETAL2_FILL)
    inductor = region(INDUCTOR)
    if drawn.is_empty():
        raise CannotRun(f"{args.gds} has no TopMetal2 ({TOPMETAL2[0]}/{TOPMETAL2[1]}), so it has no supply tap")

    # A line is wide where it survives a shrink and regrow by half the width, and a pair counts
    # when its edges project onto each other by more than the run length, as in the kit's deck.
    # The deck's check is shielded, and there the copy of a wide line in both inputs hides it from
    # another wide line, so two wide lines 3 um apart pass it. Shielding is therefore turned off.
    half = round(width / 2 / dbu)
    limit = round(space / dbu)
    least_run = round((run + 0.001) / dbu)

    def separation(metal, wide, distance):
        return metal.separation_check(wide, distance, False, db.Metrics.Euclidian, None, least_run, None, False)

    results = {}
    for name, metal in (("drawn", drawn), ("with fill", drawn + fill)):
        wide = (metal - inductor).sized(-half).sized(half)
        pairs = separation(metal, wide, limit)
        near = separation(metal, wide, 20 * limit)
        closest = min((pair.distance() * dbu for pair in near.each()), default=None)
        results[name] = pairs.count()
        places = [f"({pair.bbox().center().x * dbu:.1f}, {pair.bbox().center().y * dbu:.1f})" for pair in list(pairs.each())[:5]]
        report.check(f"TM2.bR {name}", pairs.count() == 0,
                     f"{pairs.count()} edge pairs closer than {space} um over more than {run} um; "
                     f"{metal.count()} shapes, {wide.count()} wider than {width} um; closest such pair "
                     + (f"{closest:.2f} um" if closest is not None else f"more than {20 * space:.0f} um apart")
                     + (f"; at {' '.join(places)} um" if places else ""))
    return report.finish(f"{drawn.count()} TopMetal2 shapes and {fill.count()} fill shapes; "
                         f"{results['drawn']} TM2.bR edge pairs drawn, {results['with fill']} with fill (rule {space} um)")


# DATABASE
def open_block(path):
    import odb

    if not os.path.isfile(path):
        raise CannotRun(f"no database at {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise CannotRun(f"{path} holds no block")
    return db.getChip().getBlock()


# UTILIZATION
def run_util(args):
    import check_floorplan as floorplan

    report = Report("util")
    block = open_block(args.odb)
    dbu = block.getDbUnitsPerMicron()
    print(f"database {args.odb}")
    die = block.getDieArea()
    core = block.getCoreArea()

    cell_area = 0.0
    sram_area = 0.0
    cells = 0
    left_out = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            sram_area += area
        elif floorplan.is_physical(master):
            count, total = left_out.get(master.getName(), (0, 0.0))
            left_out[master.getName()] = (count + 1, total + area)
        else:
            cell_area += area
            cells += 1
    core_area = core.dx() * core.dy() / dbu / dbu
    utilization = (cell_area + sram_area) / core_area
    low, high = floorplan.UTILIZATION_BAND
    report.info("left out", (", ".join(f"{name} {count} ({area:.0f} um2)" for name, (count, area) in sorted(left_out.items()))
                             or "no fill, decap, tap, end cap or antenna cell")
                + " (LEF class CORE SPACER, WELLTAP, ANTENNACELL or ENDCAP)")
    report.check("utilization", low <= utilization <= high,
                 f"{100 * utilization:.1f}% = ({cell_area:.0f} um2 in {cells} cells + {sram_area:.0f} um2 SRAM) / "
                 f"{core_area:.0f} um2 core (plan 52%, band {100 * low:.0f}% to {100 * high:.0f}%)")

    width = die.dx() / dbu
    height = die.dy() / dbu
    ratio = width / height
    plan_width, plan_height = PLAN_DIE_UM
    sized = abs(width / plan_width - 1) <= DIE_TOLERANCE and abs(height / plan_height - 1) <= DIE_TOLERANCE
    report.check("die", sized and abs(ratio - floorplan.ASPECT_RATIO) <= floorplan.ASPECT_TOLERANCE,
                 f"{width:.2f} x {height:.2f} um, {ratio:.3f}:1, {width * height / 1e6:.2f} mm2 "
                 f"(plan about {plan_width:.0f} x {plan_height:.0f} um within {100 * DIE_TOLERANCE:.0f}%, "
                 f"{floorplan.ASPECT_RATIO}:1)")
    return report.finish(f"{100 * utilization:.1f}% of {core_area / 1e6:.2f} mm2 core "
                         f"({cell_area / 1e6:.3f} mm2 cells, {sram_area / 1e6:.3f} mm2 SRAM), die {width:.0f} x {height:.0f} um")


# PIN ORDER
def bus_bit(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else -1


def expected_pins(block):
    import check_floorplan as floorplan

    names = {bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
    south = []
    for group in floorplan.SOUTH_ORDER:
        if group in ("core_clk", "core_rst_n"):
            south.append(group)
            continue
        south += [f"{group}_data[{bit}]" for bit in range(32)] + [f"{group}_valid", f"{group}_ready"]
    west = [name for name in floorplan.WEST_PORTS if name not in SCAN_BUSES]
    for base in SCAN_BUSES:
        west += sorted((name for name in names if floorplan.port_base(name) == base), key=bus_bit)
    return names, south, west


def run_pins(args):
    import check_floorplan as floorplan

    report = Report("pins")
    block = open_block(args.odb)
    dbu = block.getDbUnitsPerMicron()
    print(f"database {args.odb}")
    die = block.getDieArea()
    names, south, west = expected_pins(block)

    placed = {"south": [], "west": [], "north": [], "east": []}
    wrong_layer = []
    problems = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if name not in names:
            continue
        if not bterm.getBPins():
            problems.append(f"{name} unplaced")
            continue
        edges, centres = floorplan.pin_edges(bterm, die, floorplan.EDGE_TOLERANCE_UM * dbu)
        if len(edges) != 1:
            problems.append(f"{name} on {' '.join(sorted(edges)) or 'no edge'}")
            continue
        edge = edges.pop()
        x, y = centres[0]
        placed[edge].append((x if edge in ("south", "north") else y, name))
        layers = {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
        wanted = SOUTH_LAYER if edge == "south" else WEST_LAYER
        if layers != {wanted}:
            wrong_layer.append(f"{name} on {'/'.join(sorted(layers))}")
    report.check("placed", not problems,
                 f"{len(names)} signal ports, {len(problems)} unplaced or not on one edge"
                 + (f": {'; '.join(problems[:5])}" if problems else ""))

    unknown = sorted(names - set(south) - set(west))
    report.check("planned", not unknown,
                 f"{len(unknown)} ports outside the planned south and west groups" + (f": {', '.join(unknown[:5])}" if unknown else ""))

    results = []
    for edge, order, direction in (("south", south, "west to east"), ("west", west, "south to north")):
        found = [name for _, name in sorted(placed[edge])]
        stray = [name for name in found if name not in order]
        missing = [name for name in order if name not in found]
        kept = [name for name in found if name in order]
        expected = [name for name in order if name in found]
        misplaced = [(index, got, want) for index, (got, want) in enumerate(zip(kept, expected)) if got != want]
        positions = sorted(position for position, _ in placed[edge])
        gaps = [(b - a) / dbu for a, b in zip(positions, positions[1:])]
        pitch = f", pitch {min(gaps):.2f} to {max(gaps):.2f} um" if gaps else ""
        report.check(f"{edge} order", not stray and not missing and not misplaced,
                     f"{len(found)} pins {direction}{pitch}; {len(missing)} missing, {len(stray)} from another edge, "
                     f"{len(misplaced)} out of order"
                     + (f"; missing: {', '.join(missing[:4])}" if missing else "")
                     + (f"; from another edge: {', '.join(stray[:4])}" if stray else "")
                     + (f"; first out of order: " + ", ".join(f"place {index + 1} holds {got} (expected {want})"
                                                               for index, got, want in misplaced[:3]) if misplaced else ""))
        results.append(f"{edge} {len(found)} ({len(misplaced) + len(missing) + len(stray)} off)")
    report.check("south count", len(placed["south"]) == SOUTH_PIN_COUNT,
                 f"{len(placed['south'])} pins on the south edge (plan {SOUTH_PIN_COUNT})")
    report.check("pin layers", not wrong_layer,
                 f"{len(wrong_layer)} pins off their layer ({SOUTH_LAYER} south, {WEST_LAYER} west)"
                 + (f": {'; '.join(wrong_layer[:5])}" if wrong_layer else ""))
    others = [name for edge in ("north", "east") for _, name in placed[edge]]
    report.check("other edges", not others,
                 f"{len(others)} signal pins on the north or east edge" + (f": {', '.join(others[:5])}" if others else ""))
    return report.finish(", ".join(results) + " pins in planned order")


# CLOCK SLEW
def clock_limits(path):
    limits = {}
    if not os.path.isfile(path):
        raise CannotRun(f"no constraints written at {path}")
    with open(path) as stream:
        for line in stream:
            if not line.startswith("set_max_transition") or "-clock_path" not in line:
                continue
            match = re.match(r"set_max_transition\s+-clock_path\s+(?:-(rise|fall)\s+)?([0-9.eE+-]+)\s+\[get_clocks\s+\{?([^\]}]*)\}?\]", line)
            if not match:
                raise CannotRun(f"{path}: cannot read '{line.strip()}'")
            transitions = [match.group(1)] if match.group(1) else ["rise", "fall"]
            for clock in match.group(3).split():
                for transition in transitions:
                    limits[(clock, transition)] = float(match.group(2))
    return limits


def run_slew(args):
    report = Report("slew")
    tables = sorted(glob.glob(os.path.join(args.folder, "*.tsv")))
    if len(tables) != len(args.runs):
        raise CannotRun(f"{len(tables)} slew tables in {args.folder}, {len(args.runs)} expected ({' '.join(args.runs)})")
    worst_all = None
    pins_all = 0
    estimates = set()
    for run in args.runs:
        table = os.path.join(args.folder, f"{run}.tsv")
        limits = clock_limits(os.path.join(args.folder, f"{run}.sdc"))
        if not os.path.isfile(table):
            raise CannotRun(f"no slew table {table}")
        with open(table) as stream:
            lines = stream.read().splitlines()
        if len(lines) < 3 or not lines[0].startswith("# corner") or not lines[-1].startswith("# end"):
            raise CannotRun(f"{table} is incomplete")
        if "placement estimate" in lines[0]:
            estimates.add(run)
        if not limits:
            report.check(f"limit {run}", False, "the constraints set no set_max_transition -clock_path")
            continue
        over = []
        unlimited = set()
        stopped = 0
        worst = None
        pins = 0
        for line in lines[2:-1]:
            fields = line.split("\t")
            if len(fields) != 5:
                raise CannotRun(f"{table}: cannot read '{line}'")
            pin, cell, clocks, rise, fall = fields
            if not clocks:
                stopped += 1
                continue
            pins += 1
            for transition, text in (("rise", rise), ("fall", fall)):
                slew = number(table, 0, text)
                bounds = [limits[(clock, transition)] for clock in clocks.split() if (clock, transition) in limits]
                if len(bounds) != len(clocks.split()):
                    unlimited.add(clocks)
                    continue
                bound = min(bounds)
                margin = bound - slew
                if worst is None or margin < worst[0]:
                    worst = (margin, slew, bound, pin, cell, transition)
                if slew > bound:
                    over.append(pin)
        if pins == 0:
            raise CannotRun(f"{table} lists no clock pin")
        if stopped:
            report.info(f"stopped {run}", f"{stopped} pins of the clock network carry no clock in this mode")
        report.check(f"limit {run}", not unlimited,
                     "clock-path limits " + ", ".join(f"{clock} {transition} {value:g} ns" for (clock, transition), value in sorted(limits.items()))
                     + (f"; no limit for {', '.join(sorted(unlimited))}" if unlimited else ""))
        margin, slew, bound, pin, cell, transition = worst
        report.check(f"slew {run}", not over,
                     f"{pins} clock pins, {len(set(over))} over; worst {1e3 * slew:.0f} ps ({transition}) at {pin} ({cell}), "
                     f"limit {1e3 * bound:.0f} ps" + (f"{' (placement estimate)' if run in estimates else ''}"))
        pins_all += pins
        if worst_all is None or margin < worst_all[0]:
            worst_all = (margin, slew, bound, run)
    summary = f"{len(args.runs)} corner and mode runs, {pins_all} pin checks"
    if worst_all:
        summary += f", worst {1e3 * worst_all[1]:.0f} ps against {1e3 * worst_all[2]:.0f} ps in {worst_all[3]}"
    if estimates:
        summary += "; placement parasitics, estimate"
    return report.finish(summary)


def main():
    parser = argparse.ArgumentParser(description="Layout checks on the final database, GDS and sign-off output.")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("ir")
    command.add_argument("signoff_out")
    command = commands.add_parser("ir-segments")
    command.add_argument("folder")
    command = commands.add_parser("tm2")
    command.add_argument("gds")
    command = commands.add_parser("util")
    command.add_argument("odb")
    command = commands.add_parser("pins")
    command.add_argument("odb")
    command = commands.add_parser("slew")
    command.add_argument("folder")
    command.add_argument("runs", nargs="+")
    args = parser.parse_args(sys.argv[1:])
    return {"ir": run_ir, "ir-segments": run_ir_segments, "tm2": run_tm2, "util": run_util, "pins": run_pins, "slew": run_slew}[args.command](args)


if __name__ == "__main__":
    try:
        code = main()
    except Exception as error:
        name = sys.argv[1] if len(sys.argv) > 1 else "layout"
        print(f"MISS  {'run':14s} the check could not run: {error}")
        print(f"FAIL {name}: the check could not run")
        code = 2
    sys.stdout.flush()
    os._exit(code)
