import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
KIT_UDP = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v")
SRAM_MODEL = "tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
COMPILE_SECONDS = 300
SIMULATION_SECONDS = 600

# Icarus repeats these for every cell model and for every start value that the scan bench
# forces. Neither changes the result: the specify blocks are not used, and each forced value
# is meant to be read once.
KNOWN_NOISE = re.compile(r"sorry: ifnone with an edge-sensitive path|procedural continuous assignments are not yet")


class CheckError(Exception):
    pass


def run(command, log, seconds):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=seconds)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{os.path.basename(command[0])} timed out after {seconds} s, see {log}")
    with open(log) as handle:
        lines = handle.read().splitlines()
    return result.returncode, lines


def compile_bench(top, netlist, folder):
    output = os.path.join(folder, f"{top}.vvp")
    command = ["iverilog", "-g2012", "-o", output, "-s", top, "-I", folder]
    command += [os.path.join(HERE, f"{top}.sv"), netlist, SRAM_MODEL, os.path.join(folder, "cells.v"), KIT_UDP]
    code, lines = run(command, os.path.join(folder, f"{top}_compile.log"), COMPILE_SECONDS)
    other = [line for line in lines if not KNOWN_NOISE.search(line)]
    if code != 0:
        raise CheckError(f"iverilog failed on {netlist}: " + " | ".join(other[-5:]))
    return output


def simulate(image, folder, name, plusargs):
    code, lines = run(["vvp", "-n", image] + plusargs, os.path.join(folder, f"{name}.log"), SIMULATION_SECONDS)
    errors = [line for line in lines if re.search(r"\bERROR\b|\$error|error:", line, re.I)]
    return code, lines, errors


# DESIGN INSTANCE
# The scan bench includes this. It is written here because each detector port is connected by name.
DUT_SIGNALS = """logic              core_clk;
logic              core_rst_n;
logic              ring_clk;
logic              ring_rst_n;
logic              ring_sdi;
logic              ring_latch;
wire               ring_sdo;
logic [16:1][31:0] det_data;
logic [16:1]       det_valid;
wire  [16:1]       det_ready;
logic [31:0]       muon_data;
logic              muon_valid;
wire               muon_ready;
wire  [31:0]       ro_data;
wire               ro_valid;
logic              ro_ready;
logic              scan_en;
logic              test_mode;
logic [15:0]       scan_in;
wire  [15:0]       scan_out;
"""


def write_dut(folder):
    connections = []
    for n in range(1, 17):
        connections += [f".det{n:02d}_data(det_data[{n}])", f".det{n:02d}_valid(det_valid[{n}])",
                        f".det{n:02d}_ready(det_ready[{n}])"]
    for port in ("muon_data", "muon_valid", "muon_ready", "ro_data", "ro_valid", "ro_ready", "core_clk",
                 "core_rst_n", "ring_clk", "ring_rst_n", "ring_sdi", "ring_latch", "ring_sdo", "scan_en",
                 "test_mode", "scan_in", "scan_out"):
        connections.append(f".{port}({port})")
    with open(os.path.join(folder, "dut.svh"), "w") as handle:
        handle.write(DUT_SIGNALS + "\nnegombo_mev dut (\n  " + ",\n  ".join(connections) + "\n);\n")


def prepare(netlist, folder):
    if not os.path.isfile(netlist):
        raise CheckError(f"netlist {netlist} not found")
    for path in (KIT_UDP, SRAM_MODEL):
        if not os.path.isfile(path):
            raise CheckError(f"{path} not found")
    os.makedirs(folder, exist_ok=True)
    code, lines = run([sys.executable, os.path.join(HERE, "scan_cells.py"), os.path.join(folder, "cells.v")],
                      os.path.join(folder, "cells.log"), 60)
    if code != 0:
        raise CheckError(" ".join(lines[-2:]))
    write_dut(folder)


# CHECKS
# Each returns its result line, whether it passed, and the lines worth showing.
def scan_check(netlist, folder, seed):
    try:
        prepare(netlist, folder)
        code, lines = run([sys.executable, os.path.join(HERE, "scan_chains.py"), netlist, "--out", folder],
                          os.path.join(folder, "trace.log"), 300)
        shown = [line for line in lines if line.startswith(("chain", "MISS", "control", "trace"))]
        if code != 0:
            failure = next((line for line in reversed(lines) if line.startswith("FAIL")), "FAIL scan trace: crashed")
            return failure, False, shown
        image = compile_bench("scan_tb", netlist, folder)
        code, lines, errors = simulate(image, folder, "scan", [f"+seed={seed}"])
    except CheckError as error:
        return f"FAIL scan: {error}", False, []
    line, passed, more = verdict("scan", code, lines, errors)
    return line, passed, shown + more


def verdict(name, code, lines, errors):
    shown = [line for line in lines if line.startswith(("chain", "domain", "MISS", "  control"))]
    results = [line for line in lines if line.startswith((f"PASS {name}:", f"FAIL {name}:"))]
    if code != 0 or len(results) != 1:
        return f"FAIL {name}: simulation ended without one result line (exit {code})", False, shown
    if errors:
        return f"FAIL {name}: simulation reported errors: {errors[0]}", False, shown
    return results[0], results[0].startswith("PASS"), shown


# NEGATIVE CHECKS
# Each bad netlist must fail the check, for the reason that its fault gives.
def mutant(kind, netlist, folder, chains=None, extra=()):
    os.makedirs(folder, exist_ok=True)
    bad = os.path.join(folder, "negombo_mev.v")
    command = [sys.executable, os.path.join(HERE, "scan_mutants.py"), kind, netlist, bad]
    if chains:
        command += ["--chains", chains]
    code, lines = run(command + list(extra), os.path.join(folder, "mutate.log"), 300)
    if code != 0:
        raise CheckError(f"mutant {kind} not built: {' '.join(lines[-1:])}")
    print(lines[-1])
    return bad


def scan_negative(netlist, folder, seed):
    good = os.path.join(folder, "good")
    prepare(netlist, good)
    code, lines = run([sys.executable, os.path.join(HERE, "scan_chains.py"), netlist, "--out", good],
                      os.path.join(good, "trace.log"), 300)
    if code != 0:
        raise CheckError(f"the good netlist does not trace: {lines[-1:]}")
    chains = os.path.join(good, "chains.json")
    kinds = ("scd_tied", "sce_tied", "clamp_from_flop")
    bad = {kind: mutant(kind, netlist, os.path.join(folder, kind), chains) for kind in kinds}

    with ThreadPoolExecutor(max_workers=2) as pool:
        futures = {kind: pool.submit(scan_check, bad[kind], os.path.join(folder, kind), seed) for kind in kinds}
        results = {kind: future.result() for kind, future in futures.items()}

    with open(chains) as handle:
        good_chains = json.load(handle)["chains"]
    first = good_chains[0]["bit"]
    clamped = [chain["bit"] for chain in good_chains if chain["clamp"]]
    expected = {
        "scd_tied": lambda log: any(line.startswith(f"FAIL scan trace: chain {first}:") for line in log),
        "sce_tied": lambda log: wrong_chains(log) == [first],
        "clamp_from_flop": lambda log: wrong_chains(log) == clamped,
    }
    return negative_verdict("scan", results, expected)


def wrong_chains(log):
    wrong = []
    for line in log:
        match = re.match(r"chain\s+(\d+): \w+, \d+ flops, \d+ bits checked, (\d+) wrong", line)
        if match and int(match.group(2)) > 0:
            wrong.append(int(match.group(1)))
    return wrong


def negative_verdict(name, results, expected):
    caught = 0
    for kind, (line, passed, shown) in results.items():
        reason = expected[kind](shown + [line])
        if not passed and reason:
            caught += 1
            print(f"{kind}: failed as expected: {line}")
        elif passed:
            print(f"{kind}: MISS, the check passed: {line}")
        else:
            print(f"{kind}: MISS, the check failed for another reason: {line}")
    status = "PASS" if caught == len(results) else "FAIL"
    return f"{status} {name} negative: {caught} of {len(results)} bad netlists failed as expected", caught == len(results)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["scan", "scan-negative"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    started = time.time()
    try:
        if args.check == "scan":
            line, passed, shown = scan_check(args.netlist, args.out, args.seed)
            print("\n".join(shown))
        else:
            line, passed = scan_negative(args.netlist, args.out, args.seed)
    except CheckError as error:
        line, passed = f"FAIL {args.check}: {error}", False
    print(f"{line} ({time.time() - started:.0f} s)")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
