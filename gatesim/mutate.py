#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def statement(text, instance):
    """Start and end of the one statement that instantiates instance."""
    pattern = re.compile(r"^\s*\w+\s+" + re.escape(instance) + r"\s*\(", re.M)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        raise SystemExit(f"mutate.py: {len(matches)} instances named {instance}")
    start = matches[0].start()
    return start, text.index(";", start) + 1


def tie_pin(text, instance, pin, value):
    start, end = statement(text, instance)
    body, count = re.subn(r"\." + re.escape(pin) + r"\s*\((?:[^()]*)\)", f".{pin}(1'b{value})", text[start:end])
    if count != 1:
        raise SystemExit(f"mutate.py: {instance} has {count} pins named {pin}")
    return text[:start] + body + text[end:]


def stick_bit(text, instance, pin, bit, value):
    start, end = statement(text, instance)
    body = text[start:end]
    match = re.search(r"\." + re.escape(pin) + r"\s*\(\s*\{(.*?)\}\s*\)", body, re.S)
    if not match:
        raise SystemExit(f"mutate.py: {instance}.{pin} is not a concatenation")
    # An escaped name ends at white space, so each element keeps its own spacing.
    nets = match.group(1).split(",")
    if not 0 <= bit < len(nets):
        raise SystemExit(f"mutate.py: {instance}.{pin} has {len(nets)} bits")
    index = len(nets) - 1 - bit
    nets[index] = re.sub(r"\S.*\S|\S", f"1'b{value} ", nets[index], count=1, flags=re.S)
    body = body[:match.start(1)] + ",".join(nets) + body[match.end(1):]
    return text[:start] + body + text[end:]


def bypass(text, instance):
    """Connects every load of a two-input clamp to the clamp's input A."""
    start, end = statement(text, instance)
    body = text[start:end]
    pins = dict(re.findall(r"(?<=[(,\s])\.(\w+)\s*\(\s*([^()\s]+)\s*\)", body))
    if "A" not in pins or "X" not in pins:
        raise SystemExit(f"mutate.py: {instance} has no pins A and X")
    pattern = re.compile(r"(\.\w+\(\s*)" + re.escape(pins["X"]) + r"(\s*\))")
    rest, count = pattern.subn(lambda match: match.group(1) + pins["A"] + " " + match.group(2), text[end:])
    head, more = pattern.subn(lambda match: match.group(1) + pins["A"] + " " + match.group(2), text[:start])
    if count + more == 0:
        raise SystemExit(f"mutate.py: the output of {instance} has no load")
    return head + body + rest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--instance", required=True, help="instance name as the netlist writes it")
    parser.add_argument("--pin")
    parser.add_argument("--bit", type=int, help="bit of a bus pin, else the whole pin")
    parser.add_argument("--value", choices=("0", "1"))
    parser.add_argument("--bypass", action="store_true", help="connect the loads of a clamp to its input")
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()
    if arguments.bypass:
        mutated = bypass(text, arguments.instance)
    elif arguments.pin is None or arguments.value is None:
        raise SystemExit("mutate.py: give --pin and --value, or --bypass")
    elif arguments.bit is None:
        mutated = tie_pin(text, arguments.instance, arguments.pin, arguments.value)
    else:
        mutated = stick_bit(text, arguments.instance, arguments.pin, arguments.bit, arguments.value)
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(mutated)
    if arguments.bypass:
        print(f"mutate.py: {arguments.instance.strip()} bypassed in {arguments.output}")
    else:
        where = arguments.pin if arguments.bit is None else f"{arguments.pin}[{arguments.bit}]"
        print(f"mutate.py: {arguments.instance.strip()} {where} tied to {arguments.value} in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
