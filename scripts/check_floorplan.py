import argparse
import glob
import os
import re
import sys

import odb

# TARGETS
UTILIZATION_BAND = (0.47, 0.57)   # cell plus SRAM area over the core, around the planned 52%
ASPECT_RATIO = 1.6
ASPECT_TOLERANCE = 0.01
SRAM_MASTER = "RM_IHPSG13_2P_512x32_c2_bm_bist"
ROW_ORIENTATIONS = ["MX", "R0", "MX", "R0"]   # SRAM rows of each half, south to north
KEEPOUT_X_UM = 10.0
KEEPOUT_Y_UM = 5.0
FENCE = "PD_SW"
SWITCHED_PREFIXES = ("u_octet_sw.", "u_octet_sw/")
SOUTH_ORDER = ["det01", "det09", "det02", "det10", "det03", "det11", "det04", "det12",
               "muon", "ro", "core_clk", "core_rst_n",
               "det05", "det13", "det06", "det14", "det07", "det15", "det08", "det16"]
WEST_PORTS = ["ring_clk", "ring_rst_n", "ring_sdi", "ring_latch", "ring_sdo", "scan_en", "test_mode",
              "scan_in", "scan_out"]
EDGE_TOLERANCE_UM = 0.5
CHAIN_LENGTH_MAX = 500
TOP_SIGNAL_LAYER = "TopMetal1"


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, text):
        print(f"{'PASS' if ok else 'MISS'}  {name:12s} {text}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def info(self, name, text):
        print(f"INFO  {name:12s} {text}")


def port_base(name):
    return re.sub(r"\[\d+\]$", "", name)


def is_switched(inst, group):
    return inst.getName().startswith(SWITCHED_PREFIXES) or (group is not None and inst.getGroup() == group)


def is_physical(master):
    return master.isFiller() or master.isEndCap() or master.getType() in ("CORE_ANTENNACELL", "CORE_WELLTAP", "CORE_SPACER")


def inside(box, area):
    return (box.xMin() >= area.xMin() and box.yMin() >= area.yMin()
            and box.xMax() <= area.xMax() and box.yMax() <= area.yMax())


def overlaps(box, area):
    return (box.xMin() < area.xMax() and area.xMin() < box.xMax()
            and box.yMin() < area.yMax() and area.yMin() < box.yMax())


def um(value, dbu):
    return value / dbu


# OUTLINE AND UTILIZATION
def check_outline(report, block, dbu):
    die = block.getDieArea()
    core = block.getCoreArea()
    width = um(die.dx(), dbu)
    height = um(die.dy(), dbu)
    ratio = width / height if height else 0.0
    report.check("outline", abs(ratio - ASPECT_RATIO) <= ASPECT_TOLERANCE,
                 f"die {width:.2f} x {height:.2f} um, {ratio:.3f}:1 (target {ASPECT_RATIO}:1)")

    cell_area = 0.0
    sram_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = um(master.getWidth(), dbu) * um(master.getHeight(), dbu)
        if master.isBlock():
            sram_area += area
        elif not is_physical(master):
            cell_area += area
    core_area = um(core.dx(), dbu) * um(core.dy(), dbu)
    utilization = (cell_area + sram_area) / core_area if core_area else 0.0
    low, high = UTILIZATION_BAND
    report.check("utilization", low <= utilization <= high,
                 f"{100 * utilization:.1f}% = ({cell_area:.0f} cells + {sram_area:.0f} SRAM) / {core_area:.0f} um2 core "
                 f"(band {100 * low:.0f}% to {100 * high:.0f}%)")


# SRAMS
def check_srams(report, block, dbu):
    die = block.getDieArea()
    centre = (die.xMin() + die.xMax()) / 2
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM_MASTER]
    report.check("sram count", len(srams) == 16, f"{len(srams)} of {SRAM_MASTER} (target 16)")

    for half, prefix, west in (("AO", "u_octet_ao", True), ("SW", "u_octet_sw", False)):
        members = [inst for inst in srams if inst.getName().startswith((prefix + ".", prefix + "/"))]
        misplaced = [inst.getName() for inst in members
                     if (inst.getBBox().xMax() <= centre) != west or not inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER", "PLACED")]
        report.check("sram half", len(members) == 8 and not misplaced,
                     f"{half}: {len(members)} SRAMs of {prefix} in the {'west' if west else 'east'} half"
                     + (f", misplaced or unplaced: {', '.join(misplaced)}" if misplaced else ""))
        rows = {}
        for inst in members:
            rows.setdefault(inst.getBBox().yMin(), []).append(inst)
        levels = sorted(rows)
        shape_ok = len(levels) == len(ROW_ORIENTATIONS) and all(len(rows[y]) == 2 for y in levels)
        report.check("sram rows", shape_ok,
                     f"{half}: {len(levels)} rows of " + "/".join(str(len(rows[y])) for y in levels)
                     + f" SRAMs (target {len(ROW_ORIENTATIONS)} rows of 2)")
        wrong = []
        for index, y in enumerate(levels[:len(ROW_ORIENTATIONS)]):
            for inst in rows[y]:
                if inst.getOrient() != ROW_ORIENTATIONS[index]:
                    wrong.append(f"{inst.getName()} {inst.getOrient()} in row {index + 1}")
        report.check("orientation", shape_ok and not wrong,
                     f"{half}: rows south to north {' '.join(ROW_ORIENTATIONS)}"
                     + (f", wrong: {'; '.join(wrong)}" if wrong else ""))
        for lower, upper in zip(levels[0::2], levels[1::2]):
            channel = um(upper - max(inst.getBBox().yMax() for inst in rows[lower]), dbu)
            report.info("channel", f"{half}: {channel:.1f} um between the rows at y {um(lower, dbu):.1f} and {um(upper, dbu):.1f}")
    return srams


# KEEP-OUTS
def check_keepouts(report, block, dbu, srams):
    core = block.getCoreArea()
    margin_x = int(round(KEEPOUT_X_UM * dbu))
    margin_y = int(round(KEEPOUT_Y_UM * dbu))
    zones = []
    for inst in srams:
        box = inst.getBBox()
        zones.append((inst.getName(), odb.Rect(box.xMin() - margin_x, box.yMin() - margin_y,
                                               box.xMax() + margin_x, box.yMax() + margin_y)))
    outside = [inst.getName() for inst in srams if not inside(inst.getBBox(), core)]
    report.check("sram core", not outside,
                 "every SRAM lies inside the core" + (f", outside: {', '.join(outside)}" if outside else ""))
    crowded = []
    for index, (name, zone) in enumerate(zones):
        for other in srams[index + 1:]:
            if overlaps(other.getBBox(), zone):
                crowded.append(f"{name} and {other.getName()}")
    report.check("sram spacing", not crowded,
                 f"no SRAM within {KEEPOUT_X_UM:.0f} um (x) or {KEEPOUT_Y_UM:.0f} um (y) of another"
                 + (f", too close: {'; '.join(crowded)}" if crowded else ""))

    rows_in = []
    for row in block.getRows():
        box = row.getBBox()
        for name, zone in zones:
            if overlaps(box, zone):
                rows_in.append(f"{row.getName()} at {name}")
    report.check("row keepout", not rows_in,
                 f"{len(rows_in)} rows reach into an SRAM keep-out of {KEEPOUT_X_UM:.0f} x {KEEPOUT_Y_UM:.0f} um"
                 + (f": {'; '.join(rows_in[:5])}" if rows_in else ""))

    cells_in = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or inst.getPlacementStatus() in ("NONE", "UNPLACED"):
            continue
        box = inst.getBBox()
        for name, zone in zones:
            if overlaps(box, zone):
                cells_in.append(f"{inst.getName()} at {name}")
    report.check("cell keepout", not cells_in,
                 f"{len(cells_in)} cells in an SRAM keep-out" + (f": {'; '.join(cells_in[:5])}" if cells_in else ""))


# FENCE
def check_fence(report, block, dbu):
    region = block.findRegion(FENCE)
    group = block.findGroup(FENCE)
    boxes = list(region.getBoundaries()) if region else []
    report.check("fence", region is not None and group is not None and region.getRegionType() == "EXCLUSIVE" and bool(boxes),
                 f"region and group {FENCE}"
                 + (f", {region.getRegionType()}, " + ", ".join(f"({um(b.xMin(), dbu):.1f} {um(b.yMin(), dbu):.1f}) to "
                                                               f"({um(b.xMax(), dbu):.1f} {um(b.yMax(), dbu):.1f}) um" for b in boxes)
                    if region else " missing"))
    if not boxes:
        return

    unplaced = []
    outside = []
    intruders = []
    foreign = []
    switched = 0
    srams_inside = 0
    srams_outside = []
    for inst in block.getInsts():
        name = inst.getName()
        box = inst.getBBox()
        member = is_switched(inst, group)
        if inst.getPlacementStatus() in ("NONE", "UNPLACED"):
            unplaced.append(name)
            continue
        if member:
            switched += 1
            within = any(inside(box, fence) for fence in boxes)
            if inst.getMaster().isBlock():
                srams_inside += within
                if not within:
                    srams_outside.append(name)
            elif not within:
                outside.append(name)
            if not name.startswith(SWITCHED_PREFIXES) and inst.getSourceType() == "NETLIST":
                foreign.append(name)
        elif any(overlaps(box, fence) for fence in boxes):
            intruders.append(name)
    report.check("placed", not unplaced,
                 f"{len(unplaced)} cells unplaced" + (f": {', '.join(unplaced[:5])}" if unplaced else ""))
    report.check("fence srams", srams_inside == 8 and not srams_outside,
                 f"{srams_inside} SRAMs of u_octet_sw inside the fence (target 8)"
                 + (f", outside: {', '.join(srams_outside)}" if srams_outside else ""))
    report.check("fence cells", not outside,
                 f"{switched - srams_inside - len(srams_outside)} cells of u_octet_sw or {FENCE}, {len(outside)} outside the fence"
                 + (f": {', '.join(outside[:5])}" if outside else ""))
    report.check("fence others", not intruders,
                 f"{len(intruders)} other cells inside the fence" + (f": {', '.join(intruders[:5])}" if intruders else ""))
    report.check("fence group", not foreign,
                 f"{len(foreign)} netlist cells outside u_octet_sw in group {FENCE}" + (f": {', '.join(foreign[:5])}" if foreign else ""))


# PINS
def pin_edges(bterm, die, tolerance):
    edges = set()
    centres = []
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            centres.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
            if box.yMin() - die.yMin() <= tolerance:
                edges.add("south")
            if die.yMax() - box.yMax() <= tolerance:
                edges.add("north")
            if box.xMin() - die.xMin() <= tolerance:
                edges.add("west")
            if die.xMax() - box.xMax() <= tolerance:
                edges.add("east")
    return edges, centres


def check_pins(report, block, dbu):
    die = block.getDieArea()
    tolerance = EDGE_TOLERANCE_UM * dbu
    spans = {}
    wrong = []
    unknown = []
    unplaced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        base = port_base(name)
        group = re.sub(r"_(data|valid|ready)$", "", base)
        if group in SOUTH_ORDER:
            edge = "south"
        elif base in WEST_PORTS:
            edge = "west"
        else:
            unknown.append(name)
            continue
        if bterm.getFirstPinPlacementStatus() in ("NONE", "UNPLACED") or not bterm.getBPins():
            unplaced.append(name)
            continue
        edges, centres = pin_edges(bterm, die, tolerance)
        if edges != {edge}:
            wrong.append(f"{name} on {' '.join(sorted(edges)) or 'no edge'} (target {edge})")
        if edge == "south":
            xs = [x for x, _ in centres]
            low, high = spans.get(group, (min(xs), max(xs)))
            spans[group] = (min(low, min(xs)), max(high, max(xs)))

    report.check("pins placed", not unplaced and not unknown,
                 f"{len(unplaced)} ports unplaced, {len(unknown)} ports of no planned group"
                 + (f": {', '.join((unplaced + unknown)[:5])}" if unplaced or unknown else ""))
    report.check("pin edges", not wrong,
                 f"{len(wrong)} ports off their edge (hit and readout south, ring and scan west)"
                 + (f": {'; '.join(wrong[:5])}" if wrong else ""))

    missing = [group for group in SOUTH_ORDER if group not in spans]
    crossed = []
    for west, east in zip(SOUTH_ORDER, SOUTH_ORDER[1:]):
        if west in spans and east in spans and spans[west][1] >= spans[east][0]:
            crossed.append(f"{west} reaches past {east}")
    report.check("pin order", not missing and not crossed,
                 "south edge west to east: " + " ".join(SOUTH_ORDER)
                 + (f"; missing: {', '.join(missing)}" if missing else "")
                 + (f"; out of order: {'; '.join(crossed)}" if crossed else ""))


# SCAN CHAINS
def clock_root(net, cache, seen=None):
    if net is None:
        return "none"
    key = net.getId()
    if key in cache:
        return cache[key]
    seen = set() if seen is None else seen
    if key in seen:
        return "loop"
    seen.add(key)
    root = "undriven"
    if net.getBTerms():
        root = net.getBTerms()[0].getName()
    else:
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            source = inst.findITerm("CLK") or inst.findITerm("A")
            if source is not None and source.getNet() is not None:
                root = clock_root(source.getNet(), cache, seen)
            else:
                root = f"cell {inst.getName()}"
            break
    cache[key] = root
    return root


# Scan flops and scan outputs that a net feeds, through buffers, inverters, lock-up latches and
# clamps. Repair buffers a long chain link every 800 um, so a link can pass a dozen buffers.
def scan_next(net, depth=0):
    found = []
    if net is None or depth > 24:
        return found
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and port_base(bterm.getName()) == "scan_out":
            found.append(("port", bterm))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        master = inst.getMaster()
        if pin == "SCD":
            found.append(("flop", inst))
        elif master.findMTerm("SCD") is None and len([m for m in master.getMTerms() if m.getSigType() == "SIGNAL"]) == 2:
            out = [t for t in inst.getITerms() if t.isOutputSignal()]
            if out:
                found.extend(scan_next(out[0].getNet(), depth + 1))
        elif master.getName().startswith("sg13g2_dllrq") and pin == "D":
            found.extend(scan_next(inst.findITerm("Q").getNet(), depth + 1))
        elif master.getName().startswith("sg13g2_and2") and pin in ("A", "B") and "clamp" in inst.getName():
            found.extend(scan_next(inst.findITerm("X").getNet(), depth + 1))
    return found


# An SW chain must leave its domain through a clamp, an AND gate outside the fence.
def leaves_through_clamp(bterm, group):
    net = bterm.getNet()
    for _ in range(24):
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] if net is not None else []
        if not drivers:
            return False
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if master.startswith("sg13g2_and2") and "clamp" in inst.getName():
            return not is_switched(inst, group)
        if not master.startswith("sg13g2_buf_"):
            return False
        net = inst.findITerm("A").getNet()
    return False


def check_scan(report, block, settings):
    group = block.findGroup(FENCE)
    cache = {}
    flops = {}
    plain = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.findMTerm("CLK") is None or master.findMTerm("Q") is None:
            continue
        if master.findMTerm("SCD") is None:
            plain += master.findMTerm("D") is not None
            continue
        domain = "SW" if is_switched(inst, group) else "AO"
        clock = clock_root(inst.findITerm("CLK").getNet(), cache)
        flops[inst.getId()] = (inst, domain, clock)

    counts = {}
    for _, domain, clock in flops.values():
        counts[(domain, clock)] = counts.get((domain, clock), 0) + 1
    summary = ", ".join(f"{domain} {clock} {count}" for (domain, clock), count in sorted(counts.items()))
    scan_ins = sorted((b for b in block.getBTerms() if port_base(b.getName()) == "scan_in"),
                      key=lambda b: int(re.search(r"\d+", b.getName()).group()) if "[" in b.getName() else 0)
    stitched = [b for b in scan_ins if b.getNet() is not None and b.getNet().getITerms()]
    report.info("scan flops", f"{len(flops)} scan flops ({summary or 'none'}), {plain} flops without scan")

    if not stitched:
        report.info("scan chains", f"not stitched yet: no scan_in port drives a cell")
        for path, line, length in settings["chain_length"]:
            report.check("chain limit", length <= CHAIN_LENGTH_MAX, f"{path}:{line} sets chains of at most {length} flops (target {CHAIN_LENGTH_MAX})")
        return

    on_chain = set()
    for bterm in stitched:
        name = bterm.getName()
        members = []
        ended = None
        problem = None
        net = bterm.getNet()
        while True:
            steps = scan_next(net)
            if len(steps) != 1:
                problem = f"{len(steps)} scan loads after {members[-1][0].getName() if members else name}"
                break
            kind, item = steps[0]
            if kind == "port":
                ended = item.getName()
                break
            if item.getId() in on_chain or item.getId() not in flops:
                problem = f"{item.getName()} is on another chain or is no scan flop"
                break
            on_chain.add(item.getId())
            members.append(flops[item.getId()])
            if len(members) > 100000:
                problem = "no end"
                break
            net = item.findITerm("Q").getNet() if item.findITerm("Q") is not None else None
        domains = sorted({domain for _, domain, _ in members})
        clocks = sorted({clock for _, _, clock in members})
        if problem is None and domains == ["SW"] and not leaves_through_clamp(block.findBTerm(ended), group):
            problem = "the SW chain reaches its port without a clamp"
        ok = problem is None and len(members) <= CHAIN_LENGTH_MAX and len(domains) == 1 and len(clocks) == 1
        report.check("chain", ok,
                     f"{name} to {ended or '?'}: {len(members)} flops (max {CHAIN_LENGTH_MAX}), "
                     f"domains {'/'.join(domains) or '-'}, clocks {'/'.join(clocks) or '-'}"
                     + (f", {problem}" if problem else ""))
    left = [inst.getName() for key, (inst, _, _) in flops.items() if key not in on_chain]
    report.check("chain cover", not left,
                 f"{len(left)} scan flops on no chain" + (f": {', '.join(left[:5])}" if left else ""))


# ROUTING LAYERS
def read_settings(flow_dir):
    settings = {"layers": [], "chain_length": []}
    paths = sorted(glob.glob(os.path.join(flow_dir, "*.tcl")) + glob.glob(os.path.join(flow_dir, "*.mk")))
    if not paths:
        raise RuntimeError(f"no flow settings (*.tcl, *.mk) in {flow_dir}")
    for path in paths:
        with open(path) as text:
            for number, line in enumerate(text, 1):
                code = line.split("#", 1)[0]
                for match in re.finditer(r"-(?:signal|clock)\s+\{?\s*(\w+)\s*-\s*(\w+)", code):
                    settings["layers"].append((path, number, match.group(2)))
                for match in re.finditer(r"-(?:top_routing_layer|max_routing_layer)\s+(\w+)", code):
                    settings["layers"].append((path, number, match.group(1)))
                for match in re.finditer(r"\bMAX_ROUTING_LAYER\s*[:?]?=\s*(\w+)", code):
                    settings["layers"].append((path, number, match.group(1)))
                for match in re.finditer(r"set_dft_config\b.*-max_length\s+(\d+)", code):
                    settings["chain_length"].append((path, number, int(match.group(1))))
    return settings


def layer_name(tech, level):
    for layer in tech.getLayers():
        if layer.getType() == "ROUTING" and layer.getRoutingLevel() == level:
            return layer.getName()
    return f"level {level}"


def check_layers(report, block, tech, settings):
    top = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    if not settings["layers"]:
        report.check("layer limit", False, f"no signal routing limit in the flow settings, so the router may use every layer above {TOP_SIGNAL_LAYER}")
    for path, number, name in settings["layers"]:
        layer = tech.findLayer(name)
        level = layer.getRoutingLevel() if layer is not None else 99
        report.check("layer limit", level <= top, f"{path}:{number} limits signals to {name} (target {TOP_SIGNAL_LAYER} at most)")
    stored = block.getMaxRoutingLayer()
    if stored > 0:
        report.check("layer limit", stored <= top, f"the database limits signals to {layer_name(tech, stored)} (target {TOP_SIGNAL_LAYER} at most)")

    high_pins = []
    high_wires = set()
    decoder = odb.dbWireDecoder()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getRoutingLevel() > top:
                        high_pins.append(bterm.getName())
        wire = net.getWire()
        if wire is None:
            continue
        decoder.begin(wire)
        opcode = decoder.next()
        while opcode != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top:
                high_wires.add(net.getName())
            opcode = decoder.next()
    report.check("signal layers", not high_pins and not high_wires,
                 f"{len(high_pins)} port pins and {len(high_wires)} routed nets above {TOP_SIGNAL_LAYER}"
                 + (f": {', '.join((high_pins + sorted(high_wires))[:5])}" if high_pins or high_wires else ""))


def main():
    parser = argparse.ArgumentParser(description="Hold the placed database and the flow settings to the floorplan and scan targets.")
    parser.add_argument("odb", nargs="?", default="build/flow/placed.odb")
    parser.add_argument("flow", nargs="?", default="flow")
    args = parser.parse_args(sys.argv[1:])

    report = Report()
    print(f"database {args.odb}, settings {args.flow}")
    settings = read_settings(args.flow)
    if not os.path.isfile(args.odb):
        raise RuntimeError(f"no database at {args.odb}")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise RuntimeError(f"{args.odb} holds no block")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    check_outline(report, block, dbu)
    srams = check_srams(report, block, dbu)
    check_keepouts(report, block, dbu, srams)
    check_fence(report, block, dbu)
    check_pins(report, block, dbu)
    check_scan(report, block, settings)
    check_layers(report, block, db.getTech(), settings)

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    try:
        code = main()
    except Exception as error:
        print(f"MISS  {'run':12s} the check could not run: {error!r}")
        print("0 passed, 1 failed")
        code = 2
    sys.stdout.flush()
    os._exit(code)
