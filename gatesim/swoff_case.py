#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from generate import (  # noqa: E402
    ALL_DETECTORS, AO_DETECTORS, Case, build, decay_run, estimate_cycles)
from mev_model import TIME_HALF, Kind, Reg, SwState  # noqa: E402

FOLDER = ROOT / "tests" / "cases" / "gatesim"
GATE = 6000
PILEUP = 1500
SPACING = (6200, 9000)

# The long off period runs past 2^23 units of merged time, and the rejoin time lies as far past
# the last barrier as the case format allows.
LONG_OFF = TIME_HALF + 200_000
REJOIN_SPAN = 4100

# Bit 56 of a write entry asks the testbench to run the write while the hit words that follow
# are offered, paced up to the write's time. The model never reads the bit.
IN_FLIGHT = 1 << 56


def events(case, begin, end, detectors):
    decay_run(case, begin, end, detectors, SPACING, PILEUP, extra=0.05, background=0.1)


def ao_stream(case, begin, end, positron_gap, muon_slots):
    """Positrons on detectors 1 to 8 in turn, and a word on the muon port as often as on each of
    them, a muon every muon_slots words and markers between, so no always-on port holds back
    the merge while the words are paced."""
    for index, time in enumerate(range(begin, end, positron_gap)):
        case.positron(AO_DETECTORS[index % len(AO_DETECTORS)], time)
    slot = positron_gap * len(AO_DETECTORS)
    for index, time in enumerate(range(begin + positron_gap // 2, end, slot)):
        if index % muon_slots == 0:
            case.muon(time)
        else:
            case.marker(0, time)


def case_swoff():
    case = Case("swoff", 1717, 0x00C000,
                "two VDD_SW off periods in one run on the final netlist, a gate open across the first "
                "and detector 1 to 8 events during the SW-only clear after the second")
    case.configure(gate=GATE, pileup=PILEUP, offset=100, width=10)
    case.sw_start()
    case.clear()
    case.wait_idle()
    start = case.flushed + 200
    case.start_run(start)
    events(case, start + 10, start + 120_000, ALL_DETECTORS)

    # First off period. An SW event across L holds LEAVING, and the muon that closes it
    # opens a gate with a detector 3 positron, which stays open until after the rejoin.
    case.sync()
    leave = case.flushed + 20_000
    case.sw_off(leave, {9: (leave + 5, False), 10: (leave, True)})
    case.sync(at_least=leave - 10_000)
    case.muon(leave - 2000)
    case.positron(10, leave - 1)
    case.sync(at_least=leave + 100)
    held = leave - 2000 + GATE
    case.muon(held)
    case.positron(3, held + 500)
    case.sync(at_least=held + 100)
    case.wait_off()
    case.check(Reg.STATUS)
    rejoin = held + 3000
    case.sync(at_least=rejoin - 100)
    case.sw_on()
    case.sw_rejoin(rejoin, dropped=[(11, rejoin - 2)])
    case.muon(held + GATE)
    case.positron(12, held + GATE + 1000)
    events(case, held + GATE + 1000, held + 150_000, ALL_DETECTORS)

    # Second off period. Detector 1 to 8 events go on while the domain is off and while
    # banks 9 to 16 are cleared after SW_ON.
    case.sync()
    leave = case.flushed + 5000
    case.sw_off(leave)
    events(case, case.flushed + 100, leave - 100, ALL_DETECTORS)
    case.sync(at_least=leave + 1)
    case.wait_off()
    events(case, case.flushed + 100, case.flushed + 40_000, AO_DETECTORS)
    case.write(Reg.SW_ON)
    events(case, case.flushed + 100, case.flushed + 250_000, AO_DETECTORS)
    case.sync()
    case.items.append(("wait_sw", SwState.DRAIN))
    case.sw_state = SwState.DRAIN
    case.sw_rejoin(case.flushed + 100)
    events(case, case.flushed + 200, case.flushed + 120_000, ALL_DETECTORS)

    case.sync()
    case.stop_run(case.flushed + 100)
    case.finish_run()
    case.readout()
    case.counters()
    case.end()
    return case


def case_swoff_long():
    case = Case("swoff_long", 2424, 0xC00000,
                "one VDD_SW off period of more than 2^23 units across the timestamp wrap, with hits on "
                "every always-on port through the off period, the SW-only clear and the rejoin")
    case.configure(gate=GATE, pileup=PILEUP, offset=100, width=10)
    case.sw_start()
    case.clear()
    case.wait_idle()
    start = case.flushed + 200
    case.start_run(start)
    events(case, start + 10, start + 100_000, ALL_DETECTORS)

    case.sync()
    leave = case.flushed + 5000
    case.sw_off(leave)
    events(case, case.flushed + 100, leave - 100, ALL_DETECTORS)
    case.sync(at_least=leave + 1)
    case.wait_off()

    # Detector 1 to 8 events all through the off period, then a steady stream on every always-on
    # port from the latch of SW_ON, so that the SW-only clear runs under full traffic.
    off_begin = case.flushed
    events(case, off_begin + 100, off_begin + LONG_OFF, AO_DETECTORS)
    case.write(Reg.SW_ON)
    ao_stream(case, case.flushed + 100, case.flushed + 60_000, 60, 1)
    case.sync()
    case.items.append(("wait_sw", SwState.DRAIN))
    case.sw_state = SwState.DRAIN

    # The rejoin write runs with words before the rejoin time flowing on every always-on port.
    before = case.flushed
    rejoin = before + REJOIN_SPAN
    case.sw_rejoin(rejoin)
    ao_stream(case, before + 40, rejoin, 6, 4)
    events(case, rejoin + 10, rejoin + 120_000, ALL_DETECTORS)

    case.sync()
    case.stop_run(case.flushed + 100)
    case.finish_run()
    case.readout()
    case.counters()
    case.end()
    return case


def mark_in_flight(entries, address):
    """Flags the last write of address in entries."""
    found = [index for index, entry in enumerate(entries)
             if entry >> 60 == Kind.WRITE and (entry >> 32) & 0x7F == address]
    if not found:
        raise SystemExit(f"swoff_case.py: no write of {address:#x}")
    entries[found[-1]] |= IN_FLIGHT


def write_case(builder, out):
    case, entries, result = build(builder)
    if case.name == "swoff_long":
        mark_in_flight(entries, Reg.SW_REJOIN)
    folder = out / case.name
    folder.mkdir(parents=True, exist_ok=True)
    header = ["// Generated by gatesim/swoff_case.py (python3 gatesim/swoff_case.py), do not edit.",
              f"// Case {case.name}: {case.summary}."]
    stim = header + [f"// {len(entries)} entries"] + [f"{entry:016x}" for entry in entries]
    expect = header + [f"// {len(result.expect)} words"] + [f"{word:08x}" for word in result.expect]
    (folder / "stim.hex").write_text("\n".join(stim) + "\n")
    (folder / "expect.hex").write_text("\n".join(expect) + "\n")
    hits = sum(1 for item in case.items if item[0] == "hit")
    outcomes = " ".join(f"{name[8:]}={value}" for name, value in result.statistics.items()
                        if name.startswith("outcome_"))
    print(f"{case.name}: {len(entries)} entries, {hits} hit words, {len(result.expect)} expected words, "
          f"about {estimate_cycles(case.items)} cycles, {outcomes}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=FOLDER)
    arguments = parser.parse_args()

    for builder in (case_swoff, case_swoff_long):
        write_case(builder, arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
