import argparse
import math
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_layout import CannotRun, Report

# STRICT ANTENNA RULES
# The strict deck judges every gate against the rules without a diode (Ant.b on metal, Ant.d on
# vias), so Ant.e and Ant.f must stay empty. A ratio up to 1.1 times the rule may stand.
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RATIO_NAMES = dict(zip([f"Ant.b_{metal}" for metal in METALS],
                       ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]))
RATIO_NAMES.update(zip([f"Ant.d_{via}" for via in VIAS],
                       ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]))
DIODE_RULES = [f"Ant.e_{metal}" for metal in METALS] + [f"Ant.f_{via}" for via in VIAS]
OTHER_RULES = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
ALL_RULES = OTHER_RULES + list(RATIO_NAMES) + DIODE_RULES
STANDING_MARGIN = 1.1         # 220 against the rule's 200
DIODE_FLAG = "has_diode"
LAYER_SHARES = dict(zip(["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"], METALS))
LAYER_SHARES.update(zip(["v1_ratio", "v2_ratio", "v3_ratio", "v4_ratio", "tv1_ratio", "tv2_ratio"], VIAS))

VALUE_LINE = re.compile(r"\[#(\w+)\] (?:float|int|double): (\S+)")
SHAPE_LINE = re.compile(r"(polygon|box): \(([^)]*)\)(?:/\([^)]*\))*")
LIMIT_TEXT = re.compile(r"(?:=|:) *([0-9]+(?:\.[0-9]+)?)\.?$")


def report_text(element, name, path):
    child = element.find(name)
    if child is None:
        raise CannotRun(f"{path}: no <{name}> where one belongs")
    return (child.text or "").strip()


def read_markers(path, top):
    if not os.path.isfile(path):
        raise CannotRun(f"no report at {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise CannotRun(f"{path} is not a complete report: {error}") from None
    if root.tag != "report-database":
        raise CannotRun(f"{path} is not a KLayout report database")
    generator = report_text(root, "generator", path)
    reported_top = report_text(root, "top-cell", path)
    if reported_top != top:
        raise CannotRun(f"{path} reports on cell {reported_top}, not {top}")

    limits = {}
    categories = root.find("categories")
    for category in categories if categories is not None else []:
        name = report_text(category, "name", path)
        match = LIMIT_TEXT.search(report_text(category, "description", path))
        limits[name] = float(match.group(1)) if match else None
    missing = [rule for rule in ALL_RULES if rule not in limits]
    if missing:
        raise CannotRun(f"{path} has no section for {', '.join(missing)}, so the deck did not run to its end")
    for rule in RATIO_NAMES:
        if limits[rule] is None:
            raise CannotRun(f"{path} gives no limit for {rule}")

    markers = []
    items = root.find("items")
    for item in items if items is not None else []:
        rule = report_text(item, "category", path).strip("'")
        cell = report_text(item, "cell", path)
        multiplicity = int(report_text(item, "multiplicity", path) or 1)
        values = {}
        shape = None
        for value in item.iter("value"):
            text = (value.text or "").strip()
            match = VALUE_LINE.fullmatch(text)
            if match:
                values[match.group(1)] = match.group(2)
                continue
            match = SHAPE_LINE.fullmatch(text)
            if match and shape is None:
                shape = [tuple(float(field) for field in pair.split(",")) for pair in match.group(2).split(";")]
                continue
            values.setdefault("unread", text)
        marker = {"rule": rule, "multiplicity": multiplicity, "values": values, "place": None, "ratio": None,
                  "fault": None}
        markers.append(marker)

        if shape is None:
            marker["fault"] = "no polygon or box"
        else:
            xs = [x for x, _ in shape]
            ys = [y for _, y in shape]
            centre = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
            marker["place"] = (centre, "" if cell == top else f"in the coordinates of cell {cell}")
        if "unread" in values:
            marker["fault"] = f"unread value '{values['unread']}'"
        elif rule in RATIO_NAMES:
            try:
                marker["ratio"] = float(values[RATIO_NAMES[rule]])
                diode = float(values[DIODE_FLAG])
            except (KeyError, ValueError):
                marker["fault"] = f"no readable {RATIO_NAMES[rule]} or {DIODE_FLAG}"
                continue
            if not math.isfinite(marker["ratio"]):
                marker["fault"] = f"ratio {values[RATIO_NAMES[rule]]}"
            elif diode != 0:
                marker["fault"] = f"{DIODE_FLAG} {diode:g}, so the report is not from the strict deck"
        elif rule in DIODE_RULES:
            marker["fault"] = "a rule with diode, which the strict deck never applies"
        elif rule in OTHER_RULES:
            marker["fault"] = "the report gives no ratio for this rule"
        else:
            marker["fault"] = "a rule that the deck does not hold"
    return generator, limits, markers


def run_strict(args):
    report = Report("antenna-strict")
    generator, limits, markers = read_markers(args.report, args.top)
    print(f"report {args.report} on {args.top}, {generator}")
    script = re.search(r"script='([^']*)'", generator)
    if args.deck and (not script or os.path.basename(script.group(1)) != os.path.basename(args.deck)):
        raise CannotRun(f"{args.report} was written by {generator}, not by {args.deck}")

    # COUNT BY RULE
    counts = {}
    for marker in markers:
        counts[marker["rule"]] = counts.get(marker["rule"], 0) + 1
    for rule in ALL_RULES + sorted(set(counts) - set(ALL_RULES)):
        limit = limits.get(rule)
        report.info("count", f"{rule:16s} {counts.get(rule, 0):6d} markers"
                    + (f" (rule {limit:g}, stands to {STANDING_MARGIN * limit:g})" if rule in RATIO_NAMES else ""))

    # EACH MARKER
    over = []
    unread = []
    standing = []
    for marker in sorted(markers, key=lambda marker: (marker["ratio"] is not None, -(marker["ratio"] or 0))):
        place = marker["place"]
        where = f"({place[0][0]:.2f}, {place[0][1]:.2f}) um{' ' + place[1] if place[1] else ''}" if place else "no place"
        times = f" x{marker['multiplicity']}" if marker["multiplicity"] != 1 else ""
        if marker["fault"]:
            unread.append(marker)
            report.info("marker", f"{marker['rule']:16s} {'-':>8s} at {where}{times}: {marker['fault']}")
            continue
        bound = STANDING_MARGIN * limits[marker["rule"]]
        (over if marker["ratio"] > bound else standing).append(marker)
        layers = METALS if marker["rule"].startswith("Ant.b") else VIAS
        share, layer = max((float(marker["values"].get(name, 0)), layer) for name, layer in LAYER_SHARES.items()
                           if layer in layers)
        report.info("marker", f"{marker['rule']:16s} {marker['ratio']:8.1f} at {where}{times}, "
                    f"largest share {layer} {share:.1f}" + (f": over {bound:g}" if marker["ratio"] > bound else ""))

    places = {marker["place"][0] for marker in markers if marker["place"]}
    worst = max((marker["ratio"] for marker in over + standing), default=None)
    report.check("readable", not unread, f"{len(unread)} of {len(markers)} markers without a ratio that can be judged")
    report.check("ratio", not over, f"{len(over)} markers over the standing ratio ({STANDING_MARGIN:g} times the rule), "
                 f"{len(standing)} at or under it" + (f"; worst ratio {worst:.1f}" if worst is not None else ""))
    return report.finish(f"{sum(counts.values())} markers at {len(places)} gate places, {len(over)} over the standing ratio, "
                         f"{len(unread)} unread" + (f", worst ratio {worst:.1f}" if worst is not None else ""))


def main():
    parser = argparse.ArgumentParser(description="Antenna checks on the final GDS.")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("antenna-strict")
    command.add_argument("report")
    command.add_argument("--top", required=True)
    command.add_argument("--deck")
    args = parser.parse_args(sys.argv[1:])
    return {"antenna-strict": run_strict}[args.command](args)


if __name__ == "__main__":
    try:
        code = main()
    except Exception as error:
        name = sys.argv[1] if len(sys.argv) > 1 else "antenna"
        print(f"MISS  {'run':14s} the check could not run: {error}")
        print(f"FAIL {name}: the check could not run")
        code = 2
    sys.stdout.flush()
    os._exit(code)
