import argparse
import fnmatch
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_layout import CannotRun, Report

# SUPPLY TAPS
# VDD and VSS enter at three TopMetal2 taps on each side edge, VDD_SW at four on the east edge.
TAP_LAYER = "TopMetal2"
TAPS = {"VDD": {"west": 3, "east": 3}, "VSS": {"west": 3, "east": 3}, "VDD_SW": {"east": 4}}
BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]

# LIBERTY
# The model and the design are timed alike, without derates, so their port margins agree to the
# rounding of the model's tables.
MODE = "func"
CLOCKS = ("core_clk", "ring_clk")
AGREEMENT_NS = 0.005


# LEF
def lef_statements(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no LEF at {path}")
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if words:
                yield number, words


def lef_number(path, number, text):
    try:
        return float(text)
    except ValueError:
        raise CannotRun(f"{path}:{number}: '{text}' is not a number")


def read_lef(path):
    macro = {"pins": {}, "obstructions": {}}
    pin = None
    layer = None
    section = None
    for number, words in lef_statements(path):
        keyword = words[0]
        if section is None:
            if keyword == "MACRO":
                if "name" in macro:
                    raise CannotRun(f"{path}:{number}: a second MACRO")
                macro["name"] = words[1]
                section = "macro"
            elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END"):
                continue
            else:
                raise CannotRun(f"{path}:{number}: unread statement {' '.join(words)}")
        elif section == "macro":
            if keyword == "CLASS":
                macro["class"] = words[1]
            elif keyword == "FOREIGN":
                macro["foreign"] = words[1:4]
            elif keyword == "SIZE":
                macro["size"] = (lef_number(path, number, words[1]), lef_number(path, number, words[3]))
            elif keyword == "PIN":
                pin = {"name": words[1], "shapes": []}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "END" and words[1:] == [macro["name"]]:
                section = None
            else:
                raise CannotRun(f"{path}:{number}: unread statement {' '.join(words)}")
        elif section in ("pin", "port"):
            if keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "PORT":
                section = "port"
            elif keyword == "LAYER" and section == "port":
                layer = words[1]
            elif keyword == "RECT" and section == "port":
                pin["shapes"].append((layer, *(lef_number(path, number, word) for word in words[1:5])))
            elif keyword == "END" and section == "port":
                section = "pin"
            elif keyword == "END" and words[1:] == [pin["name"]]:
                section = "macro"
            else:
                raise CannotRun(f"{path}:{number}: unread statement {' '.join(words)}")
        elif section == "obs":
            if keyword == "LAYER":
                layer = words[1]
                macro["obstructions"].setdefault(layer, [])
            elif keyword == "RECT":
                macro["obstructions"][layer].append(tuple(lef_number(path, number, word) for word in words[1:5]))
            elif keyword == "END":
                section = "macro"
            else:
                raise CannotRun(f"{path}:{number}: unread statement {' '.join(words)}")
    if "name" not in macro or section is not None:
        raise CannotRun(f"{path} holds no complete MACRO")
    return macro


def open_block(path):
    import odb

    if not os.path.isfile(path):
        raise CannotRun(f"no database at {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise CannotRun(f"{path} holds no block")
    return db.getChip().getBlock()


def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def run_lef(args):
    report = Report("views-lef")
    macro = read_lef(args.lef)
    block = open_block(args.odb)
    dbu = block.getDbUnitsPerMicron()
    die = box_um(block.getDieArea(), dbu)
    print(f"view {args.lef}, database {args.odb}")

    report.check("macro", macro["name"] == block.getName() and macro.get("class") == "BLOCK"
                 and macro.get("size") == (die[2] - die[0], die[3] - die[1]),
                 f"MACRO {macro['name']} CLASS {macro.get('class')} SIZE {macro.get('size')}; "
                 f"database {block.getName()}, die {die[2] - die[0]:g} x {die[3] - die[1]:g} um")

    # PINS
    expected = {}
    for bterm in block.getBTerms():
        shapes = sorted((box.getTechLayer().getName(), *box_um(box, dbu))
                        for bpin in bterm.getBPins() for box in bpin.getBoxes())
        use = bterm.getSigType() if bterm.getSigType() in ("POWER", "GROUND") else "SIGNAL"
        expected[bterm.getName()] = (bterm.getIoType(), use, shapes)
    missing = sorted(set(expected) - set(macro["pins"]))
    extra = sorted(set(macro["pins"]) - set(expected))
    report.check("pin names", not missing and not extra,
                 f"{len(macro['pins'])} pins in the view, {len(expected)} ports in the database; "
                 f"{len(missing)} missing, {len(extra)} not in the database"
                 + (f"; missing: {', '.join(missing[:4])}" if missing else "")
                 + (f"; not in the database: {', '.join(extra[:4])}" if extra else ""))

    wrong_kind = []
    wrong_layer = []
    wrong_place = []
    for name in sorted(set(expected) & set(macro["pins"])):
        direction, use, shapes = expected[name]
        pin = macro["pins"][name]
        lef_use = "SIGNAL" if pin.get("use") == "CLOCK" else pin.get("use")
        if pin.get("direction") != direction or lef_use != use:
            wrong_kind.append(f"{name} {pin.get('direction')} {pin.get('use')} (database {direction} {use})")
        found = sorted(pin["shapes"])
        if sorted({shape[0] for shape in found}) != sorted({shape[0] for shape in shapes}):
            wrong_layer.append(f"{name} on {'/'.join(sorted({s[0] for s in found}))} "
                               f"(database {'/'.join(sorted({s[0] for s in shapes}))})")
        elif len(found) != len(shapes):
            wrong_place.append(f"{name} has {len(found)} shapes (database {len(shapes)})")
        elif found != shapes:
            shape, wanted = next((a, b) for a, b in zip(found, shapes) if a != b)
            wrong_place.append(f"{name} at {shape} (database {wanted})")
    report.check("pin kinds", not wrong_kind,
                 f"{len(wrong_kind)} pins with another direction or use" + (f": {'; '.join(wrong_kind[:3])}" if wrong_kind else ""))
    report.check("pin layers", not wrong_layer,
                 f"{len(wrong_layer)} pins on other layers than in the database"
                 + (f": {'; '.join(wrong_layer[:3])}" if wrong_layer else ""))
    report.check("pin places", not wrong_place,
                 f"{len(wrong_place)} pins whose shapes differ from the database's"
                 + (f": {'; '.join(wrong_place[:3])}" if wrong_place else ""))

    # SUPPLY TAPS
    for net, sides in TAPS.items():
        pin = macro["pins"].get(net, {"shapes": []})
        found = {"west": 0, "east": 0}
        other = 0
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            if layer == TAP_LAYER and x0 == die[0]:
                found["west"] += 1
            elif layer == TAP_LAYER and x1 == die[2]:
                found["east"] += 1
            else:
                other += 1
        wanted = {"west": sides.get("west", 0), "east": sides.get("east", 0)}
        report.check(f"taps {net}", found == wanted and other == 0 and pin.get("use") in ("POWER", "GROUND"),
                     f"{found['west']} west and {found['east']} east {TAP_LAYER} taps, {other} other shapes, "
                     f"USE {pin.get('use')} (planned {wanted['west']} west and {wanted['east']} east)")

    # OBSTRUCTIONS
    # Each blocked layer must cover the core and every supply wire on it. TopMetal2 is left to the
    # chip, so the block may hold nothing there beyond its taps.
    core = box_um(block.getCoreArea(), dbu)
    supply = {}
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    supply.setdefault(box.getTechLayer().getName(), []).append(box_um(box, dbu))
    uncovered = []
    for layer in BLOCKED_LAYERS:
        rects = macro["obstructions"].get(layer, [])
        shapes = supply.get(layer, []) + [core]
        lost = [shape for shape in shapes if not any(covers(rect, shape) for rect in rects)]
        if lost:
            uncovered.append(f"{layer} ({len(lost)} of {len(shapes)} shapes, first at {lost[0]})")
    report.check("obstructions", not uncovered,
                 f"{len(BLOCKED_LAYERS)} layers blocked over the core and their supply wires"
                 + (f"; not covered: {'; '.join(uncovered)}" if uncovered else ""))
    taps = [shape[1:] for net in TAPS for shape in macro["pins"].get(net, {"shapes": []})["shapes"] if shape[0] == TAP_LAYER]
    stray = [shape for shape in supply.get(TAP_LAYER, []) if not any(covers(tap, shape) for tap in taps)]
    blocked = macro["obstructions"].get(TAP_LAYER, [])
    report.check("top layer", not stray and not blocked,
                 f"{len(supply.get(TAP_LAYER, []))} {TAP_LAYER} supply shapes in the database, {len(stray)} outside the taps; "
                 f"{len(blocked)} {TAP_LAYER} obstructions in the view")
    return report.finish(f"{len(macro['pins'])} pins, {sum(sum(sides.values()) for sides in TAPS.values())} taps "
                         f"planned, {len(macro['obstructions'])} obstructed layers")


# LIBERTY
class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_tokens(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no Liberty at {path}")
    with open(path) as stream:
        text = stream.read()
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise CannotRun(f"{path}:{line}: unread text {text[position:position + 20]!r}")
        token = match.group(0)
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            tokens.append((token.strip('"') if token.startswith('"') else token, text.count("\n", 0, position) + 1))
        position = match.end()
    return tokens


def read_liberty(path):
    tokens = liberty_tokens(path)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise CannotRun(f"{path}: the file ends early")
        token, line = tokens[position]
        if expected is not None and token != expected:
            raise CannotRun(f"{path}:{line}: '{expected}' expected, '{token}' found")
        position += 1
        return token

    def statements(group):
        while tokens[position][0] != "}":
            name = take()
            if tokens[position][0] == ":":
                take(":")
                value = take()
                # OpenSTA's writer ends the cell's area without a semicolon, and Liberty readers
                # accept the line's end there.
                if tokens[position][0] == ";" or tokens[position][1] == tokens[position - 1][1]:
                    take(";")
                group.attributes[name] = value
                continue
            take("(")
            arguments = []
            while tokens[position][0] != ")":
                token = take()
                if token != ",":
                    arguments.append(token)
            take(")")
            if tokens[position][0] == "{":
                take("{")
                child = Group(name, arguments)
                statements(child)
                take("}")
                group.groups.append(child)
            else:
                take(";")
                group.attributes[name] = arguments

    kind = take()
    take("(")
    name = take()
    take(")")
    take("{")
    library = Group(kind, [name])
    statements(library)
    take("}")
    if kind != "library" or position != len(tokens):
        raise CannotRun(f"{path} is not one Liberty library")
    return library


def table_value(path, group, load):
    values = [float(value) for value in " ".join(group.attributes.get("values", [])).replace(",", " ").split()]
    if "index_1" not in group.attributes:
        if len(values) != 1:
            raise CannotRun(f"{path}: a scalar {group.kind} with {len(values)} values")
        return values[0]
    axis = [float(value) for value in " ".join(group.attributes["index_1"]).replace(",", " ").split()]
    if len(axis) != len(values) or len(axis) < 2:
        raise CannotRun(f"{path}: a {group.kind} table of {len(values)} values on {len(axis)} loads")
    index = max(0, min(len(axis) - 2, sum(1 for point in axis if point <= load) - 1))
    share = (load - axis[index]) / (axis[index + 1] - axis[index])
    return values[index] + share * (values[index + 1] - values[index])


def liberty_pins(path, cell):
    pins = {}
    for group in cell.find("pin") + [pin for bus in cell.find("bus") for pin in bus.find("pin")]:
        name = group.arguments[0]
        arcs = {}
        for timing in group.find("timing"):
            kind = timing.attributes.get("timing_type")
            related = timing.attributes.get("related_pin")
            tables = {table.kind: table for table in timing.groups}
            arcs.setdefault(kind, []).append((related, tables))
        pins[name] = {"direction": group.attributes.get("direction"), "clock": group.attributes.get("clock"),
                      "capacitance": float(group.attributes.get("capacitance", "0")), "arcs": arcs}
    return pins


# CONSTRAINTS
def sdc_commands(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no constraints at {path}")
    with open(path) as stream:
        text = stream.read().replace("\\\n", " ")
    return [line.strip() for line in text.split("\n") if line.strip() and not line.startswith("#")]


def read_constraints(path):
    found = {"clocks": {}, "delays": {}, "loads": {}, "bounded": set()}
    port = r"\[get_ports \{([^}]+)\}\]"
    for command in sdc_commands(path):
        words = command.split()
        if words[0] == "create_clock":
            match = re.match(r"create_clock -name (\S+) -period ([\d.]+) ", command)
            if not match:
                raise CannotRun(f"{path}: unread clock: {command[:80]}")
            found["clocks"].setdefault(match.group(1), {})["period"] = float(match.group(2))
        elif words[0] == "set_clock_uncertainty":
            match = re.match(r"set_clock_uncertainty -(setup|hold) ([\d.]+) (\S+)$", command)
            if not match:
                raise CannotRun(f"{path}: unread uncertainty: {command[:80]}")
            found["clocks"].setdefault(match.group(3), {})[match.group(1)] = float(match.group(2))
        elif words[0] in ("set_input_delay", "set_output_delay"):
            match = re.match(r"set_(input|output)_delay ([-\d.]+) -clock \[get_clocks \{(\S+)\}\] (?:-(max|min) )?-add_delay "
                             r"(?:-reference_pin \[get_pins \{([^}]+)\}\] )?" + port + "$", command)
            if not match:
                raise CannotRun(f"{path}: unread port delay: {command[:120]}")
            direction, value, clock, side, reference, name = match.groups()
            entry = found["delays"].setdefault(name, {"direction": direction, "clock": clock})
            if entry["clock"] != clock:
                raise CannotRun(f"{path}: {name} has delays on two clocks")
            for one in [side] if side else ["max", "min"]:
                entry[one] = float(value)
            entry["reference"] = reference
        elif words[0] == "set_load":
            match = re.match(r"set_load -pin_load ([\d.]+) " + port + "$", command)
            if not match:
                raise CannotRun(f"{path}: unread load: {command[:80]}")
            found["loads"][match.group(2)] = float(match.group(1))
        elif words[0] == "set_max_delay" and "-from [get_ports" in command:
            found["bounded"].update(re.findall(r"get_ports \{([^}]+)\}", command))
    if not found["clocks"] or not found["delays"]:
        raise CannotRun(f"{path} holds no clocks or no port delays")
    return found


def read_budgets(path):
    entries = []
    folder = os.getcwd()
    pending = [path]
    while pending:
        name = pending.pop()
        if not os.path.isfile(name):
            raise CannotRun(f"no configuration at {name}")
        with open(name, "rb") as stream:
            config = tomllib.load(stream)
        includes = config.get("include", [])
        pending += [os.path.join(folder, include) for include in ([includes] if isinstance(includes, str) else includes)]
        entries += config.get("timing", {}).get("port", [])
    return entries


def port_budget(entries, name):
    base = name.split("[")[0]
    bounds = {}
    for entry in entries:
        if "modes" in entry and MODE not in entry["modes"]:
            continue
        patterns = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if not any(fnmatch.fnmatchcase(base, pattern) or fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            continue
        for key in ("input_ns", "output_ns"):
            if key in entry:
                low, high = entry[key]
                old_low, old_high = bounds.get(key, (low, high))
                bounds[key] = (min(low, old_low), max(high, old_high))
    return bounds


def read_reference(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no port reference at {path}")
    ports = {}
    references = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["kind", "name", "direction", "max", "min"]:
            raise CannotRun(f"{path} does not begin with the expected header")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[0] not in ("port", "reference"):
                raise CannotRun(f"{path}:{number}: unread line")
            try:
                values = [None if field == "none" else float(field) for field in fields[3:]]
            except ValueError:
                raise CannotRun(f"{path}:{number}: a slack or arrival is not a number")
            if fields[0] == "port":
                ports[fields[1]] = (fields[2], *values)
            else:
                references[fields[1]] = values
    return ports, references


def corner_conditions(corner):
    match = re.match(r"[a-z]+_(\d+)p(\d+)V_(m?)(\d+)C$", corner)
    if not match:
        raise CannotRun(f"corner {corner} does not name its supply and temperature")
    volts = float(f"{match.group(1)}.{match.group(2)}")
    return volts, -float(match.group(4)) if match.group(3) else float(match.group(4))


def worst_constraint(path, tables):
    values = []
    for kind, table in tables.items():
        if kind.endswith("_constraint"):
            if "index_1" in table.attributes:
                raise CannotRun(f"{path}: a {kind} table with an index, where the check reads scalars")
            values.append(table_value(path, table, 0.0))
    if not values:
        raise CannotRun(f"{path}: a check arc without a constraint")
    return max(values)


def run_liberty(args):
    report = Report(f"views-liberty {args.corner}")
    library = read_liberty(args.lib)
    lef = read_lef(args.lef)
    constraints = read_constraints(args.sdc)
    budgets = read_budgets(args.config)
    ports, references = read_reference(args.ports)
    print(f"view {args.lib}, constraints {args.sdc}, design timed in {args.ports}")

    volts, temperature = corner_conditions(args.corner)
    nominal = (float(library.attributes.get("nom_voltage", "nan")), float(library.attributes.get("nom_temperature", "nan")))
    report.check("corner", nominal == (volts, temperature),
                 f"library {library.arguments[0]} at {nominal[0]:g} V and {nominal[1]:g} C (corner {args.corner})")
    cells = library.find("cell")
    report.check("cell", len(cells) == 1 and cells[0].arguments[0] == lef["name"],
                 f"cells {', '.join(cell.arguments[0] for cell in cells)} (view of {lef['name']})")
    if len(cells) != 1:
        return report.finish("no single cell to check")
    pins = liberty_pins(args.lib, cells[0])

    # PORTS
    signals = {name: pin["direction"].lower() for name, pin in lef["pins"].items() if pin.get("use") not in ("POWER", "GROUND")}
    directions = {name: pin["direction"] for name, pin in pins.items()}
    differ = sorted(name for name in set(signals) | set(directions) if signals.get(name) != directions.get(name))
    report.check("pins", not differ,
                 f"{len(pins)} pins against the abstract's {len(signals)} signal pins; {len(differ)} missing or of another direction"
                 + (f": {', '.join(differ[:4])}" if differ else ""))
    supplies = {name: f"primary_{pin.get('use', '').lower()}" for name, pin in lef["pins"].items()
                if pin.get("use") in ("POWER", "GROUND")}
    pg_pins = {group.arguments[0]: group.attributes.get("pg_type") for group in cells[0].find("pg_pin")}
    report.check("supply pins", pg_pins == supplies and len(supplies) > 0,
                 f"pg_pin {', '.join(f'{name} {kind}' for name, kind in sorted(pg_pins.items())) or 'none'} "
                 f"(abstract {', '.join(f'{name} {kind}' for name, kind in sorted(supplies.items()))})")
    unclocked = [clock for clock in CLOCKS
                 if pins.get(clock, {}).get("clock") != "true"
                 or not {"min_clock_tree_path", "max_clock_tree_path"} <= set(pins.get(clock, {}).get("arcs", {}))]
    report.check("clocks", not unclocked,
                 f"{', '.join(CLOCKS)} are clock pins with their tree's latency" + (f"; not so: {', '.join(unclocked)}" if unclocked else ""))

    # BUDGETS
    # The constraints that sign-off read must give each port at least the configuration's budget.
    short = []
    budgeted = {}
    for name, delay in sorted(constraints["delays"].items()):
        bounds = port_budget(budgets, name).get(f"{delay['direction']}_ns")
        if bounds is None:
            continue
        if delay.get("max", -1) < bounds[1] or delay.get("min", 1e9) > bounds[0]:
            short.append(f"{name} {delay.get('min')} to {delay.get('max')} ns (configuration {bounds[0]} to {bounds[1]})")
        budgeted[name] = delay
    unbudgeted = sorted(set(ports) - set(budgeted) - set(CLOCKS))
    report.check("budgets", not short and len(budgeted) > 0,
                 f"{len(budgeted)} ports with a budget in mode {MODE}, each at least the configuration's; {len(short)} short"
                 + (f": {'; '.join(short[:3])}" if short else ""))
    report.info("no budget", f"{len(unbudgeted)} ports: {', '.join(unbudgeted)}")

    # ARCS AGAINST THE DESIGN
    # A port with a path in the design needs its arcs in the view, and a port without one none.
    results = {key: [] for key in ("input setup", "input hold", "output setup", "output hold")}
    problems = []
    skipped = []
    for name, delay in sorted(budgeted.items()):
        direction, slack_max, slack_min = ports.get(name, (None, None, None))
        pin = pins.get(name)
        if direction is None or pin is None:
            problems.append(f"{name} is not in the design's table or the view")
            continue
        if name in constraints["bounded"]:
            skipped.append(name)
            continue
        clock = constraints["clocks"].get(delay["clock"], {})
        reference = references.get(delay.get("reference"))
        if reference is None or not {"period", "setup", "hold"} <= set(clock):
            problems.append(f"{name}: no clock arrival at its reference pin, or its clock is incomplete")
            continue
        period = clock["period"]
        late, early = reference
        arcs = {kind: [tables for related, tables in entries if related == delay["clock"]]
                for kind, entries in pin["arcs"].items()}
        other = sorted({related for entries in pin["arcs"].values() for related, tables in entries} - {delay["clock"]})
        if other:
            problems.append(f"{name} has arcs from {', '.join(other)}, its budget is on {delay['clock']}")
        if direction == "input":
            checks = (("input setup", "setup_rising", slack_max), ("input hold", "hold_rising", slack_min))
        else:
            checks = (("output setup", "rising_edge", slack_max), ("output hold", "rising_edge", slack_min))
        for key, kind, slack in checks:
            found = arcs.get(kind, [])
            if slack is None and not found:
                continue
            if slack is None or len(found) != 1:
                problems.append(f"{name} {key}: {len(found)} arcs in the view, "
                                + ("no path in the design" if slack is None else f"a path in the design (slack {slack:.3f} ns)"))
                continue
            tables = found[0]
            if key == "input setup":
                margin = period - clock["setup"] - worst_constraint(args.lib, tables) - (late + delay["max"])
            elif key == "input hold":
                margin = early + delay["min"] - worst_constraint(args.lib, tables) - clock["hold"]
            else:
                load = constraints["loads"].get(name, 0.0) + pin["capacitance"]
                delays = [table_value(args.lib, tables[kind], load) for kind in ("cell_rise", "cell_fall") if kind in tables]
                if not delays:
                    problems.append(f"{name} {key}: the arc has no delay table")
                    continue
                if key == "output setup":
                    margin = period + early - delay["max"] - clock["setup"] - max(delays)
                else:
                    margin = min(delays) - (late - delay["min"]) - clock["hold"]
            results[key].append((margin - slack, margin, slack, name))
    report.check("arcs", not problems,
                 f"{sum(len(found) for found in results.values())} port checks with arcs on their budget's clock; {len(problems)} problems"
                 + (f": {'; '.join(problems[:4])}" if problems else ""))
    if skipped:
        report.skip("bounded", f"{', '.join(skipped)}: timed by a set_max_delay from the port, which the view turns into a "
                               "setup arc of its own; not compared with a budget")

    for key in ("input setup", "input hold", "output setup"):
        found = sorted(results[key], key=lambda result: abs(result[0]))
        worst = found[-1] if found else None
        report.check(key, bool(found) and abs(worst[0]) <= AGREEMENT_NS,
                     f"{len(found)} ports; the view's margin against the budget differs from the design's slack by "
                     + (f"at most {1e3 * abs(worst[0]):.1f} ps ({worst[3]}: view {worst[1]:.3f} ns, design {worst[2]:.3f} ns)"
                        if worst else "nothing, since no port was compared")
                     + f", limit {1e3 * AGREEMENT_NS:.0f} ps")
    found = sorted(results["output hold"])
    if found:
        report.skip("output hold", f"{len(found)} ports; write_timing_model gives outputs the late clock-to-output only, "
                                   f"so the view's hold margin is up to {found[-1][0]:.3f} ns above the design's "
                                   f"({found[-1][3]}: view {found[-1][1]:.3f} ns, design {found[-1][2]:.3f} ns); "
                                   "hold at the outputs is not read from the view")

    # MARGINS
    # The view's own margin against each budget, without derates.
    negative = [(margin, name, key) for key in ("input setup", "input hold", "output setup")
                for difference, margin, slack, name in results[key] if margin < 0]
    least = min(((margin, name, key) for key in ("input setup", "input hold", "output setup")
                 for difference, margin, slack, name in results[key]), default=None)
    report.check("margins", not negative and least is not None,
                 f"{len(negative)} port checks below their budget in the view"
                 + (f"; least {least[0]:.3f} ns ({least[2]} of {least[1]})" if least else "")
                 + ", without derates")
    return report.finish(f"{len(pins)} pins, {sum(len(found) for found in results.values())} port checks at {args.corner}")


def main():
    parser = argparse.ArgumentParser(description="Checks of the hand-off views against the final database.")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("lef")
    command.add_argument("lef")
    command.add_argument("odb")
    command = commands.add_parser("liberty")
    command.add_argument("lib")
    command.add_argument("--corner", required=True)
    command.add_argument("--lef", required=True)
    command.add_argument("--sdc", required=True)
    command.add_argument("--ports", required=True)
    command.add_argument("--config", required=True)
    args = parser.parse_args(sys.argv[1:])
    return {"lef": run_lef, "liberty": run_liberty}[args.command](args)


if __name__ == "__main__":
    try:
        code = main()
    except Exception as error:
        name = sys.argv[1] if len(sys.argv) > 1 else "views"
        print(f"MISS  {'run':14s} the check could not run: {error}")
        print(f"FAIL views-{name}: the check could not run")
        code = 2
    sys.stdout.flush()
    os._exit(code)
