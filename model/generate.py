#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from mev_model import (  # noqa: E402
    AO_DETECTORS, MUON, SW_DETECTORS, TIME_HALF, TIME_MASK, MevModel, Reg, SwState,
    WORD_MASK, counters_entry, end_entry, hit_entry, hit_word, preload_entry, readout_entry,
    readout_length, register_entry, wait_idle_entry, wait_sw_entry, write_entry)

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
ALL_DETECTORS = AO_DETECTORS + SW_DETECTORS

MARKER_GAP = 4096
RUN_GUARD = 8
SW_GUARD = 24
REJOIN_GUARD = 32
ENTRY_LIMIT = 40_000
CYCLE_LIMIT = 100_000

# Rough cycle costs of testbench steps, used only for the size report
FRAME_CYCLES = 205
POLL_CYCLES = 2 * FRAME_CYCLES


class Case:
    def __init__(self, name, seed, start, summary, opening_markers=True):
        self.name = name
        self.summary = summary
        self.random = random.Random(seed)
        self.items = []
        self.pending = []
        self.port_time = [None] * 17
        self.active = set(range(9))
        self.sw_state = SwState.OFF
        self.leave_time = None
        self.leave_words = {}
        self.rejoin_time = None
        self.flushed = None
        self.gate = 80_000
        self.stop_time = None
        if opening_markers:
            self.sync(start)
        else:
            self.flushed = start

    # HITS
    def hit(self, port, time, marker=False):
        if time <= self.flushed:
            raise ValueError(f"{self.name}: hit at {time:#x} not after the last barrier {self.flushed:#x}")
        if port not in self.active:
            raise ValueError(f"{self.name}: port {port} is not merging at {time:#x}")
        if port in SW_DETECTORS:
            if self.rejoin_time is not None and time < self.rejoin_time:
                raise ValueError(f"{self.name}: SW hit before the rejoin time")
            if self.leave_time is not None and time >= self.leave_time:
                raise ValueError(f"{self.name}: SW hit after the leave time, use leave_words")
        self.pending.append((time, port, marker, self.random.randrange(128)))

    def muon(self, time):
        self.hit(MUON, time)

    def positron(self, detector, time):
        self.hit(detector, time)

    def marker(self, port, time):
        self.hit(port, time, marker=True)

    def latest(self):
        return max([word[0] for word in self.pending], default=self.flushed)

    # BARRIERS
    def sync(self, at_least=None):
        leaving = self.leave_time is not None and any(port in self.active for port in SW_DETECTORS)
        if not self.pending and at_least is None:
            return
        flush = at_least if self.flushed is None else self.latest() + 1
        if at_least is not None:
            flush = max(flush, at_least)
        finishing = leaving and flush >= self.leave_time

        streams = {port: [] for port in sorted(self.active)}
        for time, port, marker, attributes in self.pending:
            streams[port].append((time, marker, attributes))
        sequence = []
        for port, words in streams.items():
            words.sort(key=lambda word: word[0])
            if finishing and port in SW_DETECTORS:
                time, marker = self.leave_words.get(port, (self.leave_time, True))
                words.append((time, marker, self.random.randrange(128)))
            else:
                words.append((flush, True, self.random.randrange(128)))
            last = self.port_time[port]
            for time, marker, attributes in words:
                while last is not None and time - last > MARKER_GAP:
                    last += MARKER_GAP
                    sequence.append((last, port, len(sequence), True, self.random.randrange(128)))
                sequence.append((time, port, len(sequence), marker, attributes))
                last = time
            self.port_time[port] = last
        sequence.sort()
        for time, port, _, marker, attributes in sequence:
            self.items.append(("hit", port, time, marker, attributes))

        if finishing:
            for port in SW_DETECTORS:
                self.active.discard(port)
                self.port_time[port] = None
        self.pending = []
        self.flushed = flush

    def command(self, *item):
        self.sync()
        self.items.append(item)

    def write(self, address, data=0):
        self.command("write", address, data & 0xFFFF_FFFF, None)

    def check(self, address):
        self.command("register", address)

    def wait_idle(self):
        self.command("wait_idle")

    def readout(self):
        self.command("readout", readout_length(self.sw_state))

    def counters(self):
        self.command("counters")

    def preload(self, bin_index, value):
        self.command("preload", bin_index, value & WORD_MASK)

    def end(self):
        self.sync(at_least=self.latest() + 1)
        self.items.append(("end",))

    # SETTINGS AND RUNS
    def configure(self, gate, pileup, offset, width):
        self.write(Reg.GATE_LENGTH, gate)
        self.write(Reg.PILEUP_WINDOW, pileup)
        self.write(Reg.BIN_OFFSET, offset)
        self.write(Reg.BIN_WIDTH, width)
        self.gate = gate

    def clear(self):
        self.write(Reg.CLEAR)

    def arm(self, address, time, guard):
        self.sync()
        if not guard < time - self.flushed < TIME_HALF:
            raise ValueError(f"{self.name}: time {time:#x} too close to or far from {self.flushed:#x}")
        self.items.append(("write", address, time & TIME_MASK, time))
        for step in range(1, guard + 1):
            for port in sorted(self.active):
                self.pending.append((self.flushed + step, port, True, self.random.randrange(128)))

    def start_run(self, time):
        self.arm(Reg.RUN_START, time, RUN_GUARD)

    def stop_run(self, time):
        self.arm(Reg.RUN_STOP, time, RUN_GUARD)
        self.stop_time = time

    def finish_run(self):
        self.sync(at_least=max(self.latest() + self.gate + 1, (self.stop_time or 0) + 1))

    # SWITCHED DOMAIN
    def sw_off(self, time, leave_words=None):
        if self.sw_state != SwState.ON:
            raise ValueError(f"{self.name}: SW_OFF from {self.sw_state.name}")
        self.arm(Reg.SW_OFF, time, SW_GUARD)
        self.sw_state = SwState.LEAVING
        self.leave_time = time
        self.leave_words = dict(leave_words or {})

    def wait_off(self):
        self.sync(at_least=self.leave_time)
        self.items.append(("wait_sw", SwState.OFF))
        self.sw_state = SwState.OFF
        self.leave_time = None
        self.rejoin_time = None

    def sw_on(self):
        self.write(Reg.SW_ON)
        self.items.append(("wait_sw", SwState.DRAIN))
        self.sw_state = SwState.DRAIN

    def sw_rejoin(self, time, dropped=()):
        self.sync()
        if self.sw_state != SwState.DRAIN:
            raise ValueError(f"{self.name}: SW_REJOIN from {self.sw_state.name}")
        if not REJOIN_GUARD < time - self.flushed <= REJOIN_GUARD + MARKER_GAP:
            raise ValueError(f"{self.name}: rejoin time {time:#x} does not suit {self.flushed:#x}")
        self.items.append(("write", Reg.SW_REJOIN, time & TIME_MASK, time))
        for step in range(1, SW_GUARD + 1):
            for port in sorted(self.active):
                self.pending.append((self.flushed + step, port, True, self.random.randrange(128)))
        extra = {}
        for port, when in dropped:
            extra.setdefault(port, []).append(when)
        for port in SW_DETECTORS:
            self.active.add(port)
            self.port_time[port] = None
            for step in range(1, REJOIN_GUARD + 1):
                self.pending.append((self.flushed + step, port, True, self.random.randrange(128)))
            for when in extra.get(port, []):
                if not self.flushed + REJOIN_GUARD < when < time:
                    raise ValueError(f"{self.name}: dropped SW hit at {when:#x} outside the drop window")
                self.pending.append((when, port, False, self.random.randrange(128)))
            self.pending.append((time, port, True, self.random.randrange(128)))
        self.sw_state = SwState.ON
        self.rejoin_time = time

    def sw_start(self):
        self.sw_on()
        self.sw_rejoin(self.flushed + 64)

    # OUTPUT
    def encode(self):
        entries = []
        for item in self.items:
            kind = item[0]
            if kind == "hit":
                _, port, time, marker, attributes = item
                entries.append(hit_entry(port, hit_word(time, marker, attributes)))
            elif kind == "write":
                entries.append(write_entry(item[1], item[2]))
            elif kind == "wait_sw":
                entries.append(wait_sw_entry(item[1]))
            elif kind == "wait_idle":
                entries.append(wait_idle_entry())
            elif kind == "readout":
                entries.append(readout_entry(item[1]))
            elif kind == "counters":
                entries.append(counters_entry())
            elif kind == "register":
                entries.append(register_entry(item[1], 0))
            elif kind == "preload":
                entries.append(preload_entry(item[1], item[2]))
            elif kind == "end":
                entries.append(end_entry())
        return entries


# STIMULUS CHECKS
def lint(items):
    problems = []
    last = {}
    live = set(range(9))
    leave = None
    latest = None
    guards = []

    for index, item in enumerate(items):
        kind = item[0]
        if kind == "hit":
            _, port, time, _, _ = item
            previous = last.get(port)
            if previous is not None and time < previous:
                problems.append(f"entry {index}: port {port} goes back in time")
            if previous is not None and time - previous > MARKER_GAP and port in live:
                problems.append(f"entry {index}: port {port} silent for {time - previous} units")
            last[port] = time
            latest = time if latest is None else max(latest, time)
            if port in SW_DETECTORS and leave is not None and time >= leave:
                live.discard(port)
            for guard in guards:
                if port in guard["ports"] and guard["seen"].get(port, 0) < guard["words"]:
                    guard["seen"][port] = guard["seen"].get(port, 0) + 1
                    if time >= guard["time"]:
                        problems.append(f"entry {index}: port {port} reaches {time:#x} inside the guard")
            continue

        guards = []
        if latest is not None:
            behind = [port for port in live if last.get(port) != latest]
            if behind:
                problems.append(f"entry {index}: ports {sorted(behind)} not flushed to {latest:#x}")
        if kind == "write" and item[3] is not None:
            address, time = item[1], item[3]
            if latest is not None and not latest < time < latest + TIME_HALF:
                problems.append(f"entry {index}: armed time {time:#x} against merged {latest:#x}")
            ports = set(live)
            words = RUN_GUARD if address in (Reg.RUN_START, Reg.RUN_STOP) else SW_GUARD
            if address == Reg.SW_OFF:
                leave = time
            if address == Reg.SW_REJOIN:
                leave = None
                live |= set(SW_DETECTORS)
                ports = set(live)
                for port in SW_DETECTORS:
                    last[port] = None
            guards.append(dict(time=time, ports=ports, words=words, seen={}))
    if not items or items[-1][0] != "end":
        problems.append("no end entry")
    return problems


def estimate_cycles(items):
    cycles = 0
    for item in items:
        kind = item[0]
        if kind == "hit":
            cycles += 1
        elif kind == "write":
            cycles += FRAME_CYCLES + (512 if item[1] == Reg.CLEAR else 0)
        elif kind == "wait_sw":
            cycles += POLL_CYCLES + (512 if item[1] == SwState.DRAIN else 0)
        elif kind in ("wait_idle", "register"):
            cycles += POLL_CYCLES
        elif kind == "readout":
            cycles += POLL_CYCLES + FRAME_CYCLES + item[1]
        elif kind == "counters":
            cycles += POLL_CYCLES + 7 * FRAME_CYCLES
        elif kind == "preload":
            cycles += 1
    return cycles


# EVENT PATTERNS
def decay_run(case, begin, end, detectors, spacing, pileup_window, decay=0.75, extra=0.12,
              close_muon=0.08, background=0.3):
    rng = case.random
    gate = case.gate
    time = begin
    while True:
        time += rng.randint(*spacing)
        if time >= end:
            return
        case.muon(time)
        if rng.random() < close_muon:
            case.muon(time + rng.randint(0, 2 * pileup_window))
        if rng.random() < decay:
            case.positron(rng.choice(detectors), time + rng.randint(0, gate + gate // 8))
        if rng.random() < extra:
            case.positron(rng.choice(detectors), time + rng.randint(0, gate))
        if rng.random() < background:
            case.positron(rng.choice(detectors), max(case.flushed + 1, time + rng.randint(-gate, gate)))


def scenario(case, base, steps, detectors):
    rng = case.random
    for offset, what in steps:
        if what == "M":
            case.muon(base + offset)
        elif what == "P":
            case.positron(rng.choice(detectors), base + offset)
        else:
            case.positron(what, base + offset)
    return base + max(offset for offset, _ in steps)


def dense_traffic(case, begin, end, words, detectors, muons=True):
    rng = case.random
    for _ in range(words):
        time = rng.randint(begin, end)
        if muons and rng.random() < 0.3:
            case.muon(time)
        else:
            case.positron(rng.choice(detectors), time)


# CASES
def case_basic():
    case = Case("basic", 101, 0x000400,
                "one run of random decay events on detectors 1 to 16, readout and counters")
    case.check(Reg.ID)
    case.configure(gate=2000, pileup=600, offset=10, width=0)
    case.check(Reg.BIN_WIDTH)
    case.write(Reg.BIN_WIDTH, 3)
    for address in (Reg.GATE_LENGTH, Reg.PILEUP_WINDOW, Reg.BIN_OFFSET, Reg.BIN_WIDTH,
                    0x05, Reg.RUN_START, 0x3F):
        case.check(address)
    case.sw_start()
    case.clear()
    case.wait_idle()
    case.check(Reg.STATUS)

    start = case.flushed + 200
    case.start_run(start)
    decay_run(case, start + 10, start + 700_000, ALL_DETECTORS, (300, 4000), 600)
    case.sync()
    case.stop_run(case.flushed + 3000)
    decay_run(case, case.flushed + 100, case.flushed + 6000, ALL_DETECTORS, (300, 1500), 600)
    case.finish_run()
    case.check(Reg.MERGED_TIME)
    case.readout()
    case.counters()
    case.check(Reg.STATUS)
    case.end()
    return case


def same_bin_burst(case, time, detector, pattern, other):
    rng = case.random
    bins = dict(b=5, x=3, y=9)
    for symbol in pattern:
        case.muon(time)
        if symbol in bins:
            case.positron(detector, time + 2 * bins[symbol] + rng.randint(0, 1))
        elif symbol == "o":
            case.positron(other, time + 2 * bins["b"] + rng.randint(0, 1))
        time += case.gate
    case.muon(time)
    return time + case.gate


def case_r1_same_bin():
    case = Case("r1_same_bin", 202, 0x001000,
                "short gates closing back to back into one bin: b,x,y,b / b,x,b / b,-,-,b / b,b,b,b")
    case.configure(gate=24, pileup=8, offset=0, width=2)
    case.sw_start()
    case.clear()
    case.wait_idle()
    start = case.flushed + 100
    case.start_run(start)

    directed = ["bbbbbbbbbbbbbbbb", "bxyb", "bxb", "b--b", "b-b", "bb", "b---b", "bx-b", "b-xb",
                "bxybxybxyb", "b-b-b-b-b", "b--b--b--b", "bobobob", "bbxbbybb"]
    rng = case.random
    time = start + 200
    for detector in (1, 2, 8, 9, 16):
        for pattern in directed:
            other = detector % 16 + 1
            time = same_bin_burst(case, time, detector, pattern, other) + rng.randint(150, 400)
    for _ in range(160):
        pattern = "".join(rng.choice("bbbxy-o") for _ in range(rng.randint(4, 14)))
        detector = rng.choice(ALL_DETECTORS)
        other = rng.choice([port for port in ALL_DETECTORS if port != detector])
        time = same_bin_burst(case, time, detector, pattern, other) + rng.randint(150, 400)

    case.sync()
    case.stop_run(case.flushed + 100)
    case.finish_run()
    case.readout()
    case.counters()
    case.end()
    return case


def case_r2_clear_edges():
    case = Case("r2_clear_edges", 303, 0x002000,
                "clear requested mid-run and while a start is armed, traffic throughout the clear")
    case.configure(gate=64, pileup=16, offset=0, width=1)
    case.sw_start()
    case.clear()
    case.wait_idle()
    rng = case.random

    # Run 1 is swept by a clear requested while it runs
    start = case.flushed + 100
    case.start_run(start)
    decay_run(case, start + 10, start + 30_000, ALL_DETECTORS, (70, 200), 16)
    case.sync()
    stop = case.flushed + 1200
    case.clear()
    case.stop_run(stop)
    time = stop - 5 - 64 * 12
    for _ in range(12):
        case.muon(time)
        case.positron(rng.choice(ALL_DETECTORS), time + rng.randint(0, 63))
        time += 64
    case.muon(stop - 5)
    case.positron(rng.choice(ALL_DETECTORS), stop + 20)
    dense_traffic(case, stop + 60, stop + 8000, 900, ALL_DETECTORS)

    # Run 2 starts once the clear has surely ended
    case.sync()
    start = case.flushed + 100
    case.start_run(start)
    decay_run(case, start + 10, start + 30_000, ALL_DETECTORS, (70, 200), 16)
    case.sync()
    case.stop_run(case.flushed + 200)
    case.finish_run()
    case.readout()
    case.counters()

    # Run 3 is armed first, and its clear starts at once and runs with the start armed
    start = case.flushed + 10_000
    case.start_run(start)
    case.clear()
    dense_traffic(case, case.flushed + 1, start - 20, 900, ALL_DETECTORS)
    case.muon(start - 5)
    case.muon(start + 8)
    case.positron(3, start + 30)
    decay_run(case, start + 80, start + 30_000, ALL_DETECTORS, (70, 200), 16)
    case.sync()
    case.stop_run(case.flushed + 200)
    case.finish_run()
    case.readout()
    case.counters()
    case.check(Reg.STATUS)
    case.end()
    return case


def run_scenarios(case, scenarios, spacing, detectors):
    time = case.flushed + spacing
    for steps in scenarios:
        time = scenario(case, time, steps, detectors) + spacing
    return time


def case_r5_pileup():
    case = Case("r5_pileup", 505, 0x003000,
                "second muon at the edges of P' and G, pile-up before and after, dead time, expiry")
    detectors = AO_DETECTORS

    # P' = 400 below G = 1000
    case.configure(gate=1000, pileup=400, offset=20, width=1)
    case.clear()
    case.wait_idle()
    start = case.flushed + 200
    case.start_run(start)
    case.muon(start - 10)
    case.muon(start + 5)
    case.positron(2, start + 300)
    case.sync(at_least=start + 2000)
    scenarios = [
        [(0, "M"), (100, "P"), (399, "M")],
        [(0, "M"), (100, "P"), (400, "M")],
        [(0, "M"), (100, "P"), (999, "M"), (1000, "M"), (1100, "P")],
        [(0, "M"), (100, "P"), (1000, "M"), (1050, "P")],
        [(0, "M"), (900, "M"), (1299, "M"), (1400, "P")],
        [(0, "M"), (900, "M"), (1300, "M"), (1400, "P")],
        [(0, "M"), (999, "P")],
        [(0, "M"), (1000, "P")],
        [(0, "M"), (0, "M"), (50, "P")],
        [(0, "M"), (50, "P"), (60, "P")],
        [(0, "M"), (50, "P"), (60, "P"), (200, "M")],
        [(0, "M"), (200, "M"), (600, "M"), (700, "P")],
        [(0, "M")],
        [(0, "M"), (19, "P")],
        [(0, "M"), (20, "P")],
        [(0, "M"), (531, "P")],
        [(0, "M"), (532, "P")],
        [(0, "M"), (300, "P"), (399, "M"), (400, "M"), (1000, "M"), (1005, "P")],
    ]
    run_scenarios(case, scenarios, 3000, detectors)
    case.sync()
    stop = case.flushed + 3000
    case.stop_run(stop)
    case.muon(stop - 50)
    case.positron(4, stop + 30)
    case.muon(stop + 100)
    case.muon(stop + 600)
    case.muon(stop + 1200)
    case.finish_run()
    case.readout()
    case.counters()

    # P' = G = 500 with P = 800
    case.configure(gate=500, pileup=800, offset=0, width=1)
    case.check(Reg.PILEUP_WINDOW)
    start = case.flushed + 3000
    case.start_run(start)
    case.sync(at_least=start + 10)
    scenarios = [
        [(0, "M"), (100, "P"), (499, "M")],
        [(0, "M"), (100, "P"), (500, "M"), (600, "P")],
        [(0, "M"), (300, "P"), (499, "P")],
        [(0, "M"), (499, "P"), (500, "P")],
    ]
    run_scenarios(case, scenarios, 3000, detectors)
    case.sync()
    stop = case.flushed + 3000
    case.stop_run(stop)
    case.muon(stop - 10)
    case.positron(7, stop + 5)
    case.muon(stop + 489)
    case.finish_run()
    case.readout()
    case.counters()

    # P' = 0
    case.configure(gate=300, pileup=0, offset=0, width=1)
    start = case.flushed + 3000
    case.start_run(start)
    case.sync(at_least=start + 10)
    scenarios = [
        [(0, "M"), (0, "M"), (10, "P")],
        [(0, "M"), (5, "P"), (299, "M"), (300, "M"), (301, "P")],
    ]
    run_scenarios(case, scenarios, 2000, detectors)
    case.sync()
    stop = case.flushed + 2000
    case.stop_run(stop)
    case.muon(stop - 10)
    case.positron(8, stop + 20)
    case.muon(stop + 100)
    case.finish_run()
    case.readout()
    case.counters()
    case.end()
    return case


def case_r7_coincidence():
    case = Case("r7_coincidence", 707, 0x004000,
                "muon and positron of one timestamp on detectors 1 and 9, forced coincidences")
    case.configure(gate=800, pileup=200, offset=0, width=2)
    case.sw_start()
    case.clear()
    case.wait_idle()
    start = case.flushed + 200
    case.start_run(start)
    case.sync(at_least=start + 10)

    scenarios = [
        [(0, "M"), (0, 1)],
        [(0, "M"), (0, 9)],
        [(0, "M"), (0, 1), (0, 9)],
        [(0, 9), (0, "M"), (0, 1)],
        [(-1, 1), (0, "M"), (0, 9)],
        [(0, "M"), (800, 1)],
        [(0, "M"), (800, "M"), (800, 9)],
        [(0, "M"), (799, 1), (800, "M"), (800, 9)],
        [(0, "M"), (0, "M"), (0, 9)],
    ] + [[(0, "M"), (0, detector)] for detector in ALL_DETECTORS]
    time = case.flushed + 2000
    for index, steps in enumerate(scenarios):
        scenario(case, time, steps, ALL_DETECTORS)
        if index % 4 == 0:
            for port in range(17):
                case.marker(port, time)
        time += 2000
    time += 40_000

    rng = case.random
    for _ in range(300):
        case.muon(time)
        if rng.random() < 0.6:
            case.positron(rng.choice(ALL_DETECTORS), time)
        if rng.random() < 0.2:
            case.positron(rng.choice(ALL_DETECTORS), time)
        if rng.random() < 0.3:
            case.positron(rng.choice(ALL_DETECTORS), time + case.gate)
        if rng.random() < 0.3:
            case.positron(rng.choice(ALL_DETECTORS), time + case.gate - 1)
        if rng.random() < 0.2:
            case.marker(rng.choice(ALL_DETECTORS), time)
        time += rng.choice([case.gate, case.gate, case.gate + 1, rng.randint(case.gate, 3 * case.gate)])

    case.sync()
    case.stop_run(case.flushed + 100)
    case.finish_run()
    case.readout()
    case.counters()
    case.end()
    return case


def bin_edges(case, gate, differences):
    rng = case.random
    time = case.flushed + 100
    for index, difference in enumerate(differences):
        case.muon(time)
        case.positron(ALL_DETECTORS[index % 16], time + difference)
        time += gate + rng.randint(0, 40)


def case_r8_bins():
    case = Case("r8_bins", 808, 0x005000,
                "differences at every bin edge, below the offset and at and past 512 W")
    case.sw_start()
    phases = [
        (11, 5, 2600, range(513)),
        (0, 0, 600, None),
        (4000, 13, 10_756, (0, 1, 2, 255, 256, 510, 511, 512)),
    ]
    for offset, width, gate, edges in phases:
        case.configure(gate=gate, pileup=100, offset=offset, width=width)
        case.check(Reg.BIN_WIDTH)
        case.clear()
        case.wait_idle()
        width = width or 1
        if edges is None:
            differences = list(range(gate))
        else:
            differences = sorted({difference for k in edges
                                  for difference in (offset + k * width - 1, offset + k * width)})
            differences += [0, offset + 512 * width - 1, offset + 512 * width, gate - 1]
        start = case.flushed + 200
        case.start_run(start)
        case.sync(at_least=start + 10)
        bin_edges(case, gate, differences)
        case.sync()
        case.stop_run(case.flushed + 100)
        case.finish_run()
        case.readout()
        case.counters()
    case.end()
    return case


def case_run_wrap():
    case = Case("run_wrap", 909, 0xFE0000,
                "one run across two timestamp wraps with the stop armed late")
    case.configure(gate=1000, pileup=300, offset=0, width=2)
    case.clear()
    case.wait_idle()

    start = 0xFE8000
    case.start_run(start)
    decay_run(case, start + 10, 0xFFE000, AO_DETECTORS, (800, 2500), 300)
    case.sync(at_least=0xFFF000)
    last_muon = 0xFFFF00
    case.muon(last_muon)
    case.positron(4, 0x1000010)
    case.positron(5, 0x1000400)
    case.sync(at_least=0x1800000)
    case.check(Reg.MERGED_TIME)

    stop = 0x2008000
    case.sync(at_least=0x1900000)
    case.stop_run(stop)
    first = last_muon + (1 << 24) + 50
    case.sync(at_least=first - 100)
    case.check(Reg.MERGED_TIME)
    case.muon(first)
    case.positron(6, first + 300)
    case.muon(first + 1000)
    case.positron(2, first + 1230)
    decay_run(case, 0x2000800, stop - 2000, AO_DETECTORS, (800, 2500), 300)
    case.finish_run()
    case.check(Reg.MERGED_TIME)
    case.readout()
    case.counters()
    case.end()
    return case


def case_sw_off_on():
    case = Case("sw_off_on", 1010, 0x006000,
                "SW leaves at L and rejoins at R mid-run, an SW event across L holding LEAVING, "
                "a gate open across the off period and clears in LEAVING and DRAIN")
    case.configure(gate=48_000, pileup=2000, offset=500, width=94)
    case.sw_start()
    case.clear()
    case.wait_idle()
    start = case.flushed + 200
    case.start_run(start)
    decay_run(case, start + 10, start + 500_000, ALL_DETECTORS, (20_000, 70_000), 2000)

    case.sync()
    leave = case.flushed + 100_000
    case.sw_off(leave, {9: (leave + 5, False), 10: (leave, True)})
    case.sync(at_least=leave - 50_000)
    case.muon(leave - 4000)
    case.positron(10, leave - 1)
    case.sync(at_least=leave + 100)
    case.check(Reg.STATUS)

    # Muon at the gate end closes the SW event and opens a gate that stays open while off
    held = leave - 4000 + case.gate
    case.muon(held)
    case.positron(3, held + 500)
    case.sync(at_least=held + 100)
    case.wait_off()

    rejoin = held + 20_000
    case.sync(at_least=rejoin - 100)
    case.sw_on()
    case.sw_rejoin(rejoin, dropped=[(11, rejoin - 2)])
    case.muon(held + case.gate)
    case.positron(12, held + case.gate + 1000)
    decay_run(case, held + case.gate + 1000, leave + 600_000, ALL_DETECTORS, (20_000, 70_000), 2000)
    case.sync()
    case.stop_run(case.flushed + 100)
    case.finish_run()
    case.readout()
    case.counters()

    # Second run, switch-off after its stop, readout once the SW clear has run
    start = case.flushed + 200
    case.start_run(start)
    decay_run(case, start + 10, start + 400_000, ALL_DETECTORS, (20_000, 70_000), 2000)
    case.sync()
    case.stop_run(case.flushed + 100)
    case.finish_run()
    case.sw_off(case.flushed + 100)
    case.wait_off()
    case.check(Reg.STATUS)
    case.sw_on()
    case.sw_rejoin(case.flushed + 64)
    case.readout()
    case.counters()

    # Clears in LEAVING and in DRAIN cover banks 1 to 8 only
    start = case.flushed + 200
    case.start_run(start)
    decay_run(case, start + 10, start + 200_000, ALL_DETECTORS, (20_000, 70_000), 2000)
    case.sync()
    case.stop_run(case.flushed + 100)
    case.finish_run()
    case.sw_off(case.flushed + 100)
    case.clear()
    case.wait_off()
    case.check(Reg.STATUS)
    case.counters()

    start = case.flushed + 200
    case.start_run(start)
    decay_run(case, start + 10, start + 200_000, AO_DETECTORS, (20_000, 70_000), 2000)
    case.sync()
    case.stop_run(case.flushed + 100)
    case.finish_run()
    case.sw_on()
    case.readout()
    case.clear()
    case.counters()
    case.check(Reg.STATUS)
    case.end()
    return case


def case_sw_long_off():
    case = Case("sw_long_off", 1111, 0x007000,
                "SW off for 12,000,000 units (1.5 ms) inside one run")
    case.configure(gate=3000, pileup=500, offset=0, width=6)
    case.sw_start()
    case.clear()
    case.wait_idle()
    start = case.flushed + 200
    case.start_run(start)
    decay_run(case, start + 10, start + 80_000, ALL_DETECTORS, (1500, 6000), 500)

    case.sync()
    leave = case.flushed + 5000
    case.sw_off(leave, {9: (leave + 1, False)})
    case.muon(leave - 1000)
    case.positron(12, leave - 10)
    case.sync(at_least=leave + 10)
    case.check(Reg.STATUS)
    case.sync(at_least=leave - 1000 + case.gate)
    case.wait_off()

    rejoin = leave + 12_000_000
    stop = rejoin + 60_000
    decay_run(case, leave + 5000, leave + 6_000_000, AO_DETECTORS, (100_000, 300_000), 500)
    case.sync(at_least=leave + 6_000_000)
    case.stop_run(stop)
    decay_run(case, case.flushed + 10, rejoin - 10_000, AO_DETECTORS, (100_000, 300_000), 500)
    case.muon(rejoin - 500)
    case.sync(at_least=rejoin - 100)
    case.check(Reg.MERGED_TIME)
    case.sw_on()
    case.sw_rejoin(rejoin, dropped=[(15, rejoin - 2)])
    case.positron(14, rejoin + 5)
    decay_run(case, rejoin + 3000, stop - 4000, ALL_DETECTORS, (1500, 6000), 500)
    case.finish_run()
    case.readout()
    case.counters()
    case.end()
    return case


def case_review5_gate_at_stop():
    case = Case("review5_gate_at_stop", 1212, 0x008000,
                "a muon just before the stop whose positron comes 100 units later, read out at once")
    case.configure(gate=2000, pileup=300, offset=0, width=4)
    case.sw_start()
    case.clear()
    case.wait_idle()
    for detector in (5, 13):
        start = case.flushed + 200
        case.start_run(start)
        decay_run(case, start + 10, start + 20_000, ALL_DETECTORS, (1500, 4000), 300)
        case.sync(at_least=case.latest() + case.gate + 1)
        stop = case.flushed + 3000
        case.stop_run(stop)
        case.muon(stop - 1)
        case.positron(detector, stop + 99)
        case.sync(at_least=stop - 1 + case.gate)
        case.readout()
        case.counters()
    case.end()
    return case


def case_clear_late():
    case = Case("clear_late", 1313, 0x009000,
                "start firing during the clear, during a clear that waited for a gate, "
                "and a refused second clear")
    case.configure(gate=500, pileup=100, offset=0, width=1)
    case.clear()
    case.wait_idle()

    # Start fires about 300 cycles into the clear
    case.clear()
    start = case.flushed + RUN_GUARD + 2
    case.start_run(start)
    case.muon(start)
    case.positron(1, start + 20)
    case.muon(start + 150)
    dense_traffic(case, start + 200, start + 4000, 800, AO_DETECTORS, muons=False)
    decay_run(case, start + 4100, start + 60_000, AO_DETECTORS, (300, 1200), 100)
    case.sync()
    case.stop_run(case.flushed + 100)
    case.finish_run()
    case.wait_idle()
    case.check(Reg.STATUS)
    case.counters()
    case.readout()
    case.write(Reg.ERROR_CLEAR)
    case.check(Reg.STATUS)

    # Clear requested with a gate open after the stop, then a start armed behind it.
    # The clear starts when the gate closes, about 100 words before the start fires.
    start = case.flushed + 200
    case.start_run(start)
    decay_run(case, start + 10, start + 20_000, AO_DETECTORS, (300, 1200), 100)
    case.sync()
    stop = case.flushed + 1000
    case.stop_run(stop)
    case.muon(stop - 10)
    case.positron(2, stop + 40)
    case.sync(at_least=stop + 100)
    case.clear()
    start = case.flushed + 1000
    case.start_run(start)
    dense_traffic(case, stop + 500, start - 1, 100, AO_DETECTORS, muons=False)
    case.muon(start)
    case.positron(3, start + 20)
    dense_traffic(case, start + 100, start + 4000, 800, AO_DETECTORS, muons=False)
    decay_run(case, start + 4100, start + 20_000, AO_DETECTORS, (300, 1200), 100)
    case.sync()
    case.stop_run(case.flushed + 100)
    case.finish_run()
    case.wait_idle()
    case.check(Reg.STATUS)
    case.counters()
    case.readout()
    case.write(Reg.ERROR_CLEAR)

    # A run after the late ones, then a second clear while the first runs
    start = case.flushed + 200
    case.start_run(start)
    decay_run(case, start + 10, start + 20_000, AO_DETECTORS, (300, 1200), 100)
    case.sync()
    case.stop_run(case.flushed + 100)
    case.finish_run()
    case.counters()
    case.readout()
    case.clear()
    case.clear()
    case.wait_idle()
    case.check(Reg.STATUS)
    case.counters()
    case.end()
    return case


def case_run_edges():
    case = Case("run_edges", 1414, 0x00A000,
                "start and stop on one word, refused commands and settings, error clear, "
                "a stop that fires before its start")
    case.configure(gate=400, pileup=100, offset=0, width=1)
    case.clear()
    case.wait_idle()

    # Start and stop fire on one word, so the run holds none
    start = case.flushed + 500
    case.start_run(start)
    case.stop_run(start)
    case.muon(start)
    case.positron(1, start + 10)
    case.finish_run()
    case.counters()
    case.check(Reg.STATUS)

    # Refused writes inside a run
    start = case.flushed + 300
    case.start_run(start)
    case.muon(start)
    case.positron(2, start + 50)
    case.sync()
    case.write(Reg.GATE_LENGTH, 999)
    case.write(Reg.RUN_START, (case.flushed + 1000) & TIME_MASK)
    case.check(Reg.GATE_LENGTH)
    decay_run(case, case.flushed + 500, case.flushed + 20_000, AO_DETECTORS, (200, 900), 100)
    case.sync()
    stop = case.flushed + 1000
    case.stop_run(stop)
    case.write(Reg.RUN_STOP, (stop + 500) & TIME_MASK)
    case.muon(stop - 1)
    case.muon(stop)
    case.positron(3, stop + 5)
    case.finish_run()
    case.wait_idle()
    case.check(Reg.STATUS)
    case.write(Reg.ERROR_CLEAR)
    case.check(Reg.STATUS)

    # Commands from the wrong state
    case.write(Reg.RUN_STOP, (case.flushed + 1000) & TIME_MASK)
    case.check(Reg.STATUS)
    case.write(Reg.ERROR_CLEAR)
    case.write(Reg.SW_REJOIN, (case.flushed + 1000) & TIME_MASK)
    case.check(Reg.STATUS)
    case.write(Reg.ERROR_CLEAR)
    case.write(Reg.SW_OFF, (case.flushed + 1000) & TIME_MASK)
    case.check(Reg.STATUS)
    case.write(Reg.ERROR_CLEAR)

    # Stop armed before its start only disarms, a second stop ends the run
    start = case.flushed + 600
    case.start_run(start)
    case.stop_run(start - 300)
    case.sync(at_least=start - 200)
    case.check(Reg.STATUS)
    case.muon(start)
    case.positron(4, start + 30)
    case.sync()
    case.check(Reg.STATUS)
    case.stop_run(case.flushed + 100)
    case.finish_run()
    case.check(Reg.STATUS)
    case.readout()
    case.counters()
    case.end()
    return case


def case_high_counts():
    case = Case("high_counts", 1414, 0x003000,
                "preloaded counts carried into every bit and across 2^32 in every bank, "
                "and increments two to six cycles apart into bins near the top bits")
    case.configure(gate=48, pileup=8, offset=0, width=1)
    case.sw_start()
    case.clear()
    case.wait_idle()

    # Bin k of every bank starts at 2^k - 2, so its second increment carries into bit k. Bin 0
    # starts two below the wrap.
    for bit in range(32):
        case.preload(bit, (1 << bit) - 2 if bit else WORD_MASK - 1)
    bursts = dict(b=(40, 0xFFFF_FFF9), x=(41, 0x7FFF_FFFC), y=(42, 0x00FF_FFFE))
    for bin_index, value in bursts.values():
        case.preload(bin_index, value)

    start = case.flushed + 200
    case.start_run(start)
    rng = case.random
    time = start + 200

    # three increments to each carry bin, in random order over the banks
    for _ in range(3):
        targets = [(detector, bit) for detector in ALL_DETECTORS for bit in range(32)]
        rng.shuffle(targets)
        for detector, bin_index in targets:
            case.muon(time)
            case.positron(detector, time + bin_index)
            time += case.gate

    # back-to-back gates, so the counts pass the forward mux while they cross bits 24, 31 and 32
    for detector in (1, 8, 9, 16):
        for pattern in ("bbbbbbbb", "bxyb", "bxb", "b-b", "b--b", "xxxx", "yxyx", "xyxy"):
            for symbol in pattern:
                case.muon(time)
                if symbol in bursts:
                    case.positron(detector, time + bursts[symbol][0])
                time += case.gate
            time += rng.randint(100, 300)

    case.sync()
    case.stop_run(case.flushed + 100)
    case.finish_run()
    case.readout()
    case.counters()
    case.end()
    return case


# The merged time is 0 after reset until the first word merges. Both starts lie less than 2^23 units
# before 0, yet each is armed before any word has merged, so it waits for a word at or after it.
def case_first_word_start():
    start = 0x82041F
    case = Case("first_word_start", 1515, start - 401,
                "a start armed before the first word, a muon and a positron before the start, "
                "then an event on the word that fires it", opening_markers=False)
    case.clear()
    case.wait_idle()
    case.write(Reg.GATE_LENGTH, 400)
    case.gate = 400
    case.write(Reg.RUN_START, start)
    case.check(Reg.STATUS)
    case.muon(start - 400)
    case.positron(3, start - 390)
    case.check(Reg.STATUS)
    case.sync(at_least=start - 10)
    case.muon(start + 100)
    case.positron(6, start + 150)
    case.check(Reg.STATUS)
    case.stop_run(case.flushed + 1000)
    case.finish_run()
    case.readout()
    case.counters()
    case.check(Reg.STATUS)
    case.end()
    return case


# The first word lies in the lower half of the range and the start 17 units later in the upper half,
# so the two unwrap 2^24 - 17 apart around 0.
def case_first_word_start_edge():
    start = 0x800001
    case = Case("first_word_start_edge", 1616, start - 18,
                "a start at 0x800001 armed before the first word, which lies 17 units before it, "
                "with an event opened by that word and one after the start", opening_markers=False)
    case.clear()
    case.wait_idle()
    case.configure(gate=400, pileup=100, offset=0, width=1)
    case.write(Reg.RUN_START, start)
    case.check(Reg.STATUS)
    case.muon(start - 17)
    case.positron(2, start - 7)
    case.check(Reg.STATUS)
    case.muon(start + 200)
    case.positron(4, start + 290)
    case.check(Reg.STATUS)
    case.stop_run(case.flushed + 1000)
    case.finish_run()
    case.readout()
    case.counters()
    case.check(Reg.STATUS)
    case.end()
    return case


CASE_BUILDERS = [
    case_basic, case_r1_same_bin, case_r2_clear_edges, case_r5_pileup, case_r7_coincidence,
    case_r8_bins, case_run_wrap, case_sw_off_on, case_sw_long_off, case_review5_gate_at_stop,
    case_clear_late, case_run_edges, case_high_counts, case_first_word_start,
    case_first_word_start_edge,
]


# WRITING
def build(builder):
    case = builder()
    problems = lint(case.items)
    if problems:
        raise SystemExit(f"{case.name}: " + "; ".join(problems[:5]))
    entries = case.encode()
    result = MevModel().run(entries)
    for index, value in result.registers:
        entries[index] = register_entry((entries[index] >> 32) & 0x7F, value)

    # Second pass must agree with the values just filled in
    again = MevModel().run(entries)
    if again.expect != result.expect or again.registers != result.registers:
        raise SystemExit(f"{case.name}: model is not repeatable")
    return case, entries, result


def write_case(case, entries, result, folder):
    folder.mkdir(parents=True, exist_ok=True)
    header = [
        "// Generated by model/generate.py (python3 model/generate.py), do not edit.",
        f"// Case {case.name}: {case.summary}.",
    ]
    stim = header + [f"// {len(entries)} entries"] + [f"{entry:016x}" for entry in entries]
    expect = header + [f"// {len(result.expect)} words"] + [f"{word:08x}" for word in result.expect]
    (folder / "stim.hex").write_text("\n".join(stim) + "\n")
    (folder / "expect.hex").write_text("\n".join(expect) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=CASES)
    parser.add_argument("--only", nargs="*")
    arguments = parser.parse_args()

    failed = False
    print(f"{'case':22} {'entries':>8} {'expect':>7} {'cycles':>7}  outcomes")
    for builder in CASE_BUILDERS:
        if arguments.only and builder.__name__.removeprefix("case_") not in arguments.only:
            continue
        case, entries, result = build(builder)
        cycles = estimate_cycles(case.items)
        if len(entries) >= ENTRY_LIMIT or cycles >= CYCLE_LIMIT:
            print(f"{case.name}: over the case limits", file=sys.stderr)
            failed = True
        write_case(case, entries, result, arguments.out / case.name)
        statistics = result.statistics
        outcomes = " ".join(f"{name[8:]}={value}" for name, value in statistics.items()
                            if name.startswith("outcome_"))
        print(f"{case.name:22} {len(entries):8} {len(result.expect):7} {cycles:7}  {outcomes}"
              f" dropped={statistics['dropped']} late={statistics['late_starts']}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
