from dataclasses import dataclass, field
from enum import IntEnum


TIME_MODULUS = 1 << 24
TIME_HALF = 1 << 23
TIME_MASK = TIME_MODULUS - 1
WORD_MASK = (1 << 32) - 1
BINS = 512
BANKS = 16
PORTS = 17
MUON = 0
AO_DETECTORS = tuple(range(1, 9))
SW_DETECTORS = tuple(range(9, 17))
ID_VALUE = 0x4D45_5601
HEADER = 0x8000_0000
BANK_WORDS = BINS + 1


class Kind(IntEnum):
    HIT = 0
    WRITE = 1
    WAIT_SW = 2
    WAIT_IDLE = 3
    READOUT = 4
    COUNTERS = 5
    REGISTER = 6
    PRELOAD = 7
    END = 15


class Reg(IntEnum):
    ID = 0x00
    GATE_LENGTH = 0x01
    PILEUP_WINDOW = 0x02
    BIN_OFFSET = 0x03
    BIN_WIDTH = 0x04
    RUN_START = 0x10
    RUN_STOP = 0x11
    CLEAR = 0x12
    READOUT = 0x13
    MBIST = 0x14
    SW_OFF = 0x18
    SW_ON = 0x19
    SW_REJOIN = 0x1A
    ERROR_CLEAR = 0x1F
    STATUS = 0x20
    MBIST_RESULT = 0x21
    MERGED_TIME = 0x22
    EVENTS_ACCEPTED = 0x24
    EVENTS_PILEUP = 0x25
    EVENTS_MULTIPLE = 0x26
    EVENTS_EMPTY = 0x27
    EVENTS_OUT_OF_RANGE = 0x28
    DEADTIME_MUONS = 0x29


class SwState(IntEnum):
    OFF = 0
    WAKING = 1
    DRAIN = 2
    ON = 3
    LEAVING = 4


# STATUS FIELDS
RUN_ACTIVE = 1 << 0
START_ARMED = 1 << 1
STOP_ARMED = 1 << 2
GATE_OPEN = 1 << 3
OPERATION_BUSY = 1 << 4
OPERATION_CLEAR = 1 << 5
CLEAR_LATE = 1 << 16
CMD_REFUSED = 1 << 17
CONFIG_REFUSED = 1 << 18

COUNTERS = ("accepted", "pileup", "multiple", "empty", "out_of_range", "deadtime")
COUNTER_ADDRESSES = dict(zip(range(Reg.EVENTS_ACCEPTED, Reg.DEADTIME_MUONS + 1), COUNTERS))

# CLEAR TIMING
# The model steps on merged words, not on cycles, so it only knows bounds for the
# 512-cycle clear. A merged word takes at least one cycle and a ring frame at least
# 41 ring_clk cycles, which gives the lower bound. The upper bound assumes that the
# testbench offers hits at full rate and spends at most 300 core cycles on a frame.
# Any decision between the two bounds is refused as a timing ambiguity. A request
# whose conditions have just come true may take up to REQUEST_WORDS merged words to
# start, so a start that fires within them is refused too.
CLEAR_CYCLES = 512
FRAME_CYCLES_MIN = 205
FRAME_CYCLES_MAX = 300
REQUEST_WORDS = 16
REQUEST_CYCLES = 64


# ENTRY ENCODING
def hit_word(time, marker=False, attributes=0):
    return (int(marker) << 31) | ((attributes & 0x7F) << 24) | (time & TIME_MASK)


def hit_entry(port, word):
    return (Kind.HIT << 60) | (port << 52) | (word & WORD_MASK)


def write_entry(address, data):
    return (Kind.WRITE << 60) | (address << 32) | (data & WORD_MASK)


def wait_sw_entry(state):
    return (Kind.WAIT_SW << 60) | int(state)


def wait_idle_entry():
    return Kind.WAIT_IDLE << 60


def readout_entry(count):
    return (Kind.READOUT << 60) | count


def counters_entry():
    return Kind.COUNTERS << 60


def register_entry(address, value):
    return (Kind.REGISTER << 60) | (address << 32) | (value & WORD_MASK)


def preload_entry(bin_index, value):
    return (Kind.PRELOAD << 60) | (bin_index << 32) | (value & WORD_MASK)


def end_entry():
    return Kind.END << 60


def readout_length(sw_state):
    return BANK_WORDS * (BANKS if sw_state == SwState.ON else len(AO_DETECTORS))


class StimulusError(Exception):
    pass


class TimingAmbiguity(StimulusError):
    pass


@dataclass
class Word:
    time: int
    port: int
    marker: bool
    order: int


@dataclass
class FloatingTime:
    time: int


@dataclass
class Gate:
    start: int
    end: int
    pileup: bool
    positrons: int = 0
    detector: int = 0
    difference: int = 0
    switched: bool = False


@dataclass
class BankOperation:
    started: bool = False
    words: int = 0
    frames: int = 0
    polled: bool = False


@dataclass
class Result:
    expect: list
    registers: list
    statistics: dict = field(default_factory=dict)


class MevModel:
    def __init__(self):
        self.gate_length = 80_000
        self.pileup_window = 80_000
        self.bin_offset = 0
        self.bin_width = 156
        self.banks = [None] * BANKS
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.errors = 0

        self.sw_state = SwState.OFF
        self.leave_time = None
        self.rejoin_time = None
        self.sw_left = set()

        self.start_time = None
        self.stop_time = None
        self.run_active = False
        self.gate = None
        self.last_muon = None
        self.operation = None
        self.late_block = False

        self.merged_time = 0
        self.word_seen = False
        self.latest_time = 0
        self.port_time = [None] * PORTS
        self.pending = []
        self.last_key = None
        self.order = 0

        self.expect = []
        self.registers = []
        self.statistics = dict(words=0, merged=0, dropped=0, gates=0, increments=0,
                               late_starts=0, blocked_muons=0)
        self.outcomes = dict.fromkeys(COUNTERS, 0)
        self.events = []

    # TIME
    @staticmethod
    def unwrap(time, reference):
        return reference + (time - reference + TIME_HALF) % TIME_MODULUS - TIME_HALF

    def arm(self, time):
        ahead = (time - self.merged_time) % TIME_MODULUS
        if ahead == TIME_HALF:
            raise StimulusError(f"time {time:#08x} is armed 2^23 units from the merged time")
        if ahead < TIME_HALF:
            return self.merged_time + ahead
        return self.merged_time - (TIME_MODULUS - ahead)

    # Before the first merged word a run time has no merged time to lie before, so it waits for
    # the first word at or after it.
    def arm_run(self, time):
        if not self.word_seen:
            return FloatingTime(time)
        return self.arm(time)

    @staticmethod
    def place(armed, time):
        if not isinstance(armed, FloatingTime):
            return armed
        if (time - armed.time) % TIME_MODULUS < TIME_HALF:
            return time
        return time + (armed.time - time) % TIME_MODULUS

    def effective_pileup(self):
        return min(self.pileup_window, self.gate_length)

    # ENTRIES
    def run(self, entries):
        for index, entry in enumerate(entries):
            kind = entry >> 60
            if kind == Kind.HIT:
                self.take_hit((entry >> 52) & 0x1F, entry & WORD_MASK)
                continue

            self.settle()
            address = (entry >> 32) & 0x7F
            data = entry & WORD_MASK
            if kind == Kind.WRITE:
                self.pass_frames(1)
                self.write(address, data)
            elif kind == Kind.WAIT_SW:
                self.pass_frames(2, polled=True)
                self.wait_sw(data & 0x7)
            elif kind == Kind.WAIT_IDLE:
                self.wait_idle()
            elif kind == Kind.READOUT:
                self.wait_idle()
                self.readout(data & 0xFFFF)
            elif kind == Kind.COUNTERS:
                self.wait_idle()
                self.expect.extend(self.counters[name] for name in COUNTERS)
            elif kind == Kind.REGISTER:
                self.pass_frames(2)
                self.registers.append((index, self.read(address)))
            elif kind == Kind.PRELOAD:
                self.preload((entry >> 32) & 0x1FF, data)
            elif kind == Kind.END:
                break
            else:
                raise StimulusError(f"entry {index}: unknown kind {kind}")
            self.try_start_operation()
        else:
            raise StimulusError("stimulus has no end entry")

        self.statistics.update(("outcome_" + name, value) for name, value in self.outcomes.items())
        return Result(self.expect, self.registers, self.statistics)

    def take_hit(self, port, word):
        if port >= PORTS:
            raise StimulusError(f"hit on port {port}")
        time = self.unwrap(word & TIME_MASK, self.latest_time)
        previous = self.port_time[port]
        if previous is not None and time < previous:
            raise StimulusError(f"port {port} goes back in time at {time & TIME_MASK:#08x}")
        if time <= self.merged_time - TIME_HALF:
            raise StimulusError(f"port {port} sends a word 2^23 units before the merged time")
        self.port_time[port] = time
        self.latest_time = max(self.latest_time, time)
        self.statistics["words"] += 1

        if port in SW_DETECTORS and not self.sw_merges(port, time):
            self.statistics["dropped"] += 1
            return
        self.pending.append(Word(time, port, bool(word >> 31), self.order))
        self.order += 1

    def sw_merges(self, port, time):
        state = self.sw_state
        if state in (SwState.OFF, SwState.WAKING):
            raise StimulusError(f"detector {port} is not ready in state {state.name}")
        if state == SwState.DRAIN or time < self.rejoin_time:
            return False
        if state == SwState.LEAVING and time >= self.leave_time:
            if port in self.sw_left:
                raise StimulusError(f"detector {port} sends a second word after the leave time")
            self.sw_left.add(port)
            return False
        return True

    # MERGE
    def settle(self):
        words = sorted(self.pending, key=lambda word: (word.time, word.port, word.order))
        self.pending = []
        if not words:
            return
        if self.last_key is not None and (words[0].time, words[0].port) < self.last_key:
            raise StimulusError("hits after a barrier merge ahead of hits before it")
        for word in words:
            self.process(word)
        self.last_key = (words[-1].time, words[-1].port)

    def process(self, word):
        self.merged_time = word.time
        if not self.word_seen:
            self.word_seen = True
            self.start_time = self.place(self.start_time, word.time)
            self.stop_time = self.place(self.stop_time, word.time)
        self.statistics["merged"] += 1
        if self.operation is not None and self.operation.started:
            self.operation.words += 1

        if self.gate is not None and word.time >= self.gate.end:
            self.close_gate()
        if self.last_muon is not None and word.time - self.last_muon >= self.effective_pileup():
            self.last_muon = None

        if self.start_time is not None and word.time >= self.start_time:
            self.fire_start()
        if self.stop_time is not None and word.time >= self.stop_time:
            self.stop_time = None
            self.run_active = False

        if not word.marker:
            if word.port == MUON:
                self.take_muon(word.time)
            else:
                self.take_positron(word)
        self.try_start_operation()

    # EVENTS
    def fire_start(self):
        self.start_time = None
        self.run_active = True
        if self.operation is None:
            return
        state = self.operation_state()
        if state == "ended":
            self.retire_operation()
        elif state == "starting":
            raise TimingAmbiguity("the start fires while the clear may not have started")
        elif state == "unknown":
            raise TimingAmbiguity("the start fires while the clear may still be running")
        else:
            self.errors |= CLEAR_LATE
            self.late_block = True
            self.statistics["late_starts"] += 1

    def take_muon(self, time):
        window = self.effective_pileup()
        if self.gate is not None:
            if time - self.gate.start < window:
                self.gate.pileup = True
            else:
                self.count("deadtime")
                self.events.append((time, time, "deadtime", 0, None))
        elif self.run_active:
            if self.gates_blocked():
                self.count("deadtime")
                self.events.append((time, time, "blocked", 0, None))
                self.statistics["blocked_muons"] += 1
            else:
                pileup = self.last_muon is not None and time - self.last_muon < window
                self.gate = Gate(time, time + self.gate_length, pileup)
                self.statistics["gates"] += 1
        self.last_muon = time

    def take_positron(self, word):
        if self.gate is None:
            return
        self.gate.positrons += 1
        self.gate.switched |= word.port in SW_DETECTORS
        if self.gate.positrons == 1:
            self.gate.detector = word.port
            self.gate.difference = word.time - self.gate.start

    def close_gate(self):
        gate = self.gate
        self.gate = None
        bin_index = None
        if gate.pileup:
            outcome = "pileup"
        elif gate.positrons > 1:
            outcome = "multiple"
        elif gate.positrons == 0:
            outcome = "empty"
        else:
            difference = gate.difference - self.bin_offset
            if difference < 0 or difference >= BINS * self.bin_width:
                outcome = "out_of_range"
            else:
                outcome = "accepted"
                bin_index = difference // self.bin_width
        self.count(outcome)
        self.events.append((gate.start, self.merged_time, outcome, gate.detector, bin_index,
                            self.statistics["merged"]))
        if bin_index is not None:
            self.increment(gate.detector, bin_index)

    def count(self, name):
        self.counters[name] = (self.counters[name] + 1) & WORD_MASK
        self.outcomes[name] += 1

    def increment(self, detector, bin_index):
        if detector in SW_DETECTORS and self.sw_state not in (SwState.ON, SwState.LEAVING):
            raise StimulusError(f"increment to bank {detector} in SW state {self.sw_state.name}")
        bank = self.banks[detector - 1]
        self.statistics["increments"] += 1
        if bank is not None:
            bank[bin_index] = (bank[bin_index] + 1) & WORD_MASK

    # BANK OPERATIONS
    def operation_state(self):
        operation = self.operation
        if not operation.started:
            return "requested"
        if operation.frames == 0 and operation.words < REQUEST_WORDS:
            return "starting"
        elapsed_min = max(operation.words - REQUEST_WORDS, operation.frames * FRAME_CYCLES_MIN)
        if elapsed_min >= CLEAR_CYCLES + REQUEST_CYCLES:
            return "ended"
        if not operation.polled:
            elapsed_max = (operation.words + operation.words // 4
                           + operation.frames * FRAME_CYCLES_MAX + REQUEST_CYCLES)
            if elapsed_max < CLEAR_CYCLES:
                return "running"
        return "unknown"

    def retire_operation(self):
        self.operation = None
        self.late_block = False

    def gates_blocked(self):
        if not self.late_block:
            return False
        state = self.operation_state()
        if state == "ended":
            self.retire_operation()
            return False
        if state == "unknown":
            raise TimingAmbiguity("a muon arrives in a late run while the clear may still be running")
        return True

    def try_start_operation(self):
        operation = self.operation
        if operation is None or operation.started:
            return
        if self.run_active or self.gate is not None:
            return
        for bank in range(self.present_banks()):
            self.banks[bank] = [0] * BINS
        self.counters = dict.fromkeys(COUNTERS, 0)
        operation.started = True

    def pass_frames(self, frames, polled=False):
        if self.operation is not None and self.operation.started:
            self.operation.frames += frames
            self.operation.polled |= polled

    def wait_idle(self):
        if self.run_active or self.start_time is not None or self.stop_time is not None:
            raise StimulusError("waiting for idle with a run active or armed never ends")
        if self.gate is not None:
            raise StimulusError("waiting for idle with a gate open never ends")
        if self.operation is not None:
            self.try_start_operation()
            self.retire_operation()

    # The testbench sets one bin of every bank through the bank model, outside the ports.
    def preload(self, bin_index, value):
        if self.run_active or self.start_time is not None or self.stop_time is not None:
            raise StimulusError("a preload needs idle banks, but a run is active or armed")
        if self.gate is not None or self.operation is not None:
            raise StimulusError("a preload needs idle banks, but a gate or a bank operation is pending")
        if bin_index >= BINS:
            raise StimulusError(f"preload of bin {bin_index}")
        for bank in self.banks:
            if bank is not None:
                bank[bin_index] = value & WORD_MASK

    def present_banks(self):
        return BANKS if self.sw_state == SwState.ON else len(AO_DETECTORS)

    def readout(self, count):
        present = self.present_banks()
        if count != present * BANK_WORDS:
            raise StimulusError(f"readout expects {count} words, the block sends {present * BANK_WORDS}")
        for bank in range(present):
            if self.banks[bank] is None:
                raise StimulusError(f"bank {bank + 1} is read out before it was cleared")
            self.expect.append(HEADER + bank + 1)
            self.expect.extend(self.banks[bank])
            self.banks[bank] = [0] * BINS

    # RING
    def write(self, address, data):
        if address in (Reg.GATE_LENGTH, Reg.PILEUP_WINDOW, Reg.BIN_OFFSET, Reg.BIN_WIDTH):
            if self.run_active or self.start_time is not None or self.gate is not None:
                self.errors |= CONFIG_REFUSED
            elif address == Reg.GATE_LENGTH:
                self.gate_length = data & 0x7F_FFFF
            elif address == Reg.PILEUP_WINDOW:
                self.pileup_window = data & 0x7F_FFFF
            elif address == Reg.BIN_OFFSET:
                self.bin_offset = data & 0x7F_FFFF
            else:
                self.bin_width = (data & 0x3FFF) or 1

        elif address == Reg.RUN_START:
            if self.start_time is not None or self.run_active:
                self.errors |= CMD_REFUSED
            else:
                self.start_time = self.arm_run(data & TIME_MASK)
        elif address == Reg.RUN_STOP:
            if self.stop_time is not None or (not self.run_active and self.start_time is None):
                self.errors |= CMD_REFUSED
            else:
                self.stop_time = self.arm_run(data & TIME_MASK)

        elif address == Reg.CLEAR:
            if self.operation is not None:
                state = self.operation_state()
                if state == "unknown":
                    raise TimingAmbiguity("a clear request meets a clear that may still be running")
                if state == "ended":
                    self.retire_operation()
            if self.operation is None:
                self.operation = BankOperation()
            else:
                self.errors |= CMD_REFUSED
        elif address in (Reg.READOUT, Reg.MBIST):
            raise StimulusError(f"register {address:#04x} is only modelled through readout entries")

        elif address == Reg.SW_OFF:
            if self.sw_state != SwState.ON:
                self.errors |= CMD_REFUSED
            else:
                self.sw_state = SwState.LEAVING
                self.leave_time = self.arm(data & TIME_MASK)
                self.sw_left = set()
        elif address == Reg.SW_ON:
            if self.sw_state != SwState.OFF:
                self.errors |= CMD_REFUSED
            else:
                self.sw_state = SwState.WAKING
                for bank in SW_DETECTORS:
                    self.banks[bank - 1] = [0] * BINS
        elif address == Reg.SW_REJOIN:
            if self.sw_state == SwState.WAKING:
                raise TimingAmbiguity("rejoin written while the SW clear may still be running")
            if self.sw_state != SwState.DRAIN:
                self.errors |= CMD_REFUSED
            else:
                self.sw_state = SwState.ON
                self.rejoin_time = self.arm(data & TIME_MASK)
        elif address == Reg.ERROR_CLEAR:
            self.errors = 0

    def wait_sw(self, code):
        state = self.sw_state
        if code == state:
            return
        if state == SwState.WAKING and code == SwState.DRAIN:
            self.sw_state = SwState.DRAIN
            return
        if state == SwState.LEAVING and code == SwState.OFF:
            if self.merged_time < self.leave_time or self.sw_left != set(SW_DETECTORS):
                raise StimulusError("switch-off waits for SW words that never come")
            if self.gate is not None and self.gate.switched:
                raise StimulusError("switch-off waits for a gate with an SW positron, but hits are paused")
            if self.operation is not None:
                if not self.operation.started:
                    raise StimulusError("switch-off waits for a bank operation that cannot start")
                self.retire_operation()
            self.sw_state = SwState.OFF
            for bank in SW_DETECTORS:
                self.banks[bank - 1] = None
            return
        raise StimulusError(f"waiting for SW state {code} from {state.name} never ends")

    def leave_possible(self):
        return (self.merged_time >= self.leave_time and self.sw_left == set(SW_DETECTORS)
                and (self.gate is None or not self.gate.switched))

    def status(self):
        value = self.errors
        if self.operation is not None:
            state = self.operation_state()
            if state == "unknown":
                raise TimingAmbiguity("STATUS read while the clear may still be running")
            if state == "ended":
                self.retire_operation()
            else:
                value |= OPERATION_BUSY | OPERATION_CLEAR

        # LEAVING ends on its own once nothing holds it
        if self.sw_state == SwState.LEAVING and self.operation is None and self.leave_possible():
            raise TimingAmbiguity("STATUS read while the switch-off may have ended")
        value |= int(self.sw_state) << 8
        value |= RUN_ACTIVE if self.run_active else 0
        value |= START_ARMED if self.start_time is not None else 0
        value |= STOP_ARMED if self.stop_time is not None else 0
        value |= GATE_OPEN if self.gate is not None else 0
        return value

    def read(self, address):
        if address == Reg.ID:
            return ID_VALUE
        if address == Reg.GATE_LENGTH:
            return self.gate_length
        if address == Reg.PILEUP_WINDOW:
            return self.pileup_window
        if address == Reg.BIN_OFFSET:
            return self.bin_offset
        if address == Reg.BIN_WIDTH:
            return self.bin_width
        if address == Reg.STATUS:
            return self.status()
        if address == Reg.MERGED_TIME:
            return self.merged_time & TIME_MASK
        if address == Reg.MBIST_RESULT:
            raise StimulusError("MBIST_RESULT is not modelled")
        if address in COUNTER_ADDRESSES:
            return self.counters[COUNTER_ADDRESSES[address]]
        return 0
