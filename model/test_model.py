import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import generate  # noqa: E402
from mev_model import (  # noqa: E402
    BANK_WORDS, BINS, CLEAR_LATE, CMD_REFUSED, HEADER, MUON, RUN_ACTIVE, START_ARMED, STOP_ARMED,
    MevModel, Reg, StimulusError, SwState, TimingAmbiguity, counters_entry, end_entry, hit_entry,
    hit_word, preload_entry, readout_entry, register_entry, wait_idle_entry, wait_sw_entry, write_entry)

COUNTER_INDEX = dict(accepted=0, pileup=1, multiple=2, empty=3, out_of_range=4, deadtime=5)


class Stimulus:
    def __init__(self):
        self.entries = []

    def hits(self, *words):
        for port, time in sorted(words, key=lambda word: (word[1], word[0])):
            self.entries.append(hit_entry(port, hit_word(time)))
        return self

    def markers(self, time, ports=range(9)):
        for port in ports:
            self.entries.append(hit_entry(port, hit_word(time, marker=True)))
        return self

    def write(self, address, data=0):
        self.entries.append(write_entry(address, data))
        return self

    def configure(self, gate, pileup, offset=0, width=1):
        return (self.write(Reg.GATE_LENGTH, gate).write(Reg.PILEUP_WINDOW, pileup)
                .write(Reg.BIN_OFFSET, offset).write(Reg.BIN_WIDTH, width))

    def add(self, entry):
        self.entries.append(entry)
        return self

    def run(self, model=None):
        return (model or MevModel()).run(self.entries + [end_entry()])


def prepared(gate=1000, pileup=400, offset=0, width=1, start=0x100):
    stimulus = Stimulus().markers(0x10).configure(gate, pileup, offset, width)
    stimulus.write(Reg.CLEAR).add(wait_idle_entry())
    return stimulus.write(Reg.RUN_START, start)


def finished(stimulus, stop, until):
    stimulus.write(Reg.RUN_STOP, stop).markers(until)
    return stimulus.add(readout_entry(8 * BANK_WORDS)).add(counters_entry()).run()


def switched_on(gate=1000, pileup=100, rejoin=0x40):
    stimulus = Stimulus().markers(0x10).configure(gate, pileup)
    stimulus.write(Reg.SW_ON).add(wait_sw_entry(SwState.DRAIN)).write(Reg.SW_REJOIN, rejoin)
    return stimulus.markers(rejoin, range(17))


# assertEqual spends hours in difflib when case files this long differ
def first_difference(found, wanted):
    for line, (left, right) in enumerate(zip(found, wanted)):
        if left != right:
            return f"line {line}: {left} against {right}"
    if len(found) != len(wanted):
        return f"{len(found)} lines against {len(wanted)}"
    return None


def counters(result):
    return dict(zip(COUNTER_INDEX, result.expect[-6:]))


def bank(result, detector):
    first = (detector - 1) * BANK_WORDS
    return result.expect[first + 1:first + BANK_WORDS]


class EventTests(unittest.TestCase):
    def test_muon_wins_tie_with_positron(self):
        stimulus = prepared().hits((1, 0x200), (MUON, 0x200))
        result = finished(stimulus, 0x800, 0x1000)
        self.assertEqual(counters(result)["accepted"], 1)
        self.assertEqual(bank(result, 1)[0], 1)

    def test_second_muon_at_pileup_edge(self):
        inside = prepared().hits((MUON, 0x200), (2, 0x210), (MUON, 0x200 + 399))
        result = finished(inside, 0x800, 0x1000)
        self.assertEqual(counters(result)["pileup"], 1)
        self.assertEqual(counters(result)["deadtime"], 0)

        edge = prepared().hits((MUON, 0x200), (2, 0x210), (MUON, 0x200 + 400))
        result = finished(edge, 0x800, 0x1000)
        self.assertEqual(counters(result)["accepted"], 1)
        self.assertEqual(counters(result)["deadtime"], 1)

    def test_gate_end(self):
        last_inside = prepared(width=2).hits((MUON, 0x200), (3, 0x200 + 999))
        result = finished(last_inside, 0x800, 0x1000)
        self.assertEqual(counters(result)["accepted"], 1)
        self.assertEqual(bank(result, 3)[499], 1)

        at_end = prepared().hits((MUON, 0x200), (3, 0x200 + 1000))
        self.assertEqual(counters(finished(at_end, 0x800, 0x1000))["empty"], 1)

        next_gate = prepared().hits((MUON, 0x200), (MUON, 0x200 + 1000), (3, 0x200 + 1000))
        result = finished(next_gate, 0x800, 0x2000)
        self.assertEqual(counters(result)["empty"], 1)
        self.assertEqual(counters(result)["accepted"], 1)
        self.assertEqual(bank(result, 3)[0], 1)

    def test_pileup_before_and_expiry(self):
        before = prepared().hits((MUON, 0x200), (MUON, 0x200 + 900), (MUON, 0x200 + 1299))
        self.assertEqual(counters(finished(before, 0xA00, 0x2000))["pileup"], 1)

        expired = prepared().hits((MUON, 0x200), (MUON, 0x200 + 900), (MUON, 0x200 + 1300))
        result = finished(expired, 0xA00, 0x2000)
        self.assertEqual(counters(result)["pileup"], 0)
        self.assertEqual(counters(result)["empty"], 2)

    def test_pileup_window_is_clamped_to_gate(self):
        stimulus = prepared(gate=500, pileup=800).hits((MUON, 0x200), (MUON, 0x200 + 500))
        result = finished(stimulus, 0xA00, 0x2000)
        self.assertEqual(counters(result)["empty"], 2)
        self.assertEqual(counters(result)["pileup"], 0)

    def test_exact_bins(self):
        offset, width = 11, 5
        differences = [offset - 1, offset, offset + width - 1, offset + width,
                       offset + BINS * width - 1, offset + BINS * width]
        stimulus = prepared(gate=3000, offset=offset, width=width)
        time = 0x200
        for difference in differences:
            stimulus.hits((MUON, time), (4, time + difference))
            time += 3000
        result = finished(stimulus, time, time + 4000)
        histogram = bank(result, 4)
        self.assertEqual(histogram[0], 2)
        self.assertEqual(histogram[1], 1)
        self.assertEqual(histogram[BINS - 1], 1)
        self.assertEqual(counters(result)["out_of_range"], 2)

    def test_histogram_total_matches_accepted(self):
        case = generate.case_basic()
        result = MevModel().run(case.encode())
        readout = result.expect[:16 * BANK_WORDS]
        headers = [readout[k * BANK_WORDS] for k in range(16)]
        self.assertEqual(headers, [HEADER + k for k in range(1, 17)])
        total = sum(word for k, word in enumerate(readout) if k % BANK_WORDS)
        self.assertEqual(total, result.expect[16 * BANK_WORDS])
        self.assertGreater(total, 0)

    def test_readout_clears_on_read(self):
        stimulus = prepared().hits((MUON, 0x200), (5, 0x300))
        stimulus.write(Reg.RUN_STOP, 0x800).markers(0x1000)
        stimulus.add(readout_entry(8 * BANK_WORDS)).add(readout_entry(8 * BANK_WORDS))
        result = stimulus.run()
        self.assertEqual(sum(result.expect[:8 * BANK_WORDS]) - sum(HEADER + k for k in range(1, 9)), 1)
        self.assertEqual(sum(result.expect[8 * BANK_WORDS:]) - sum(HEADER + k for k in range(1, 9)), 0)

    def test_preloaded_counts_carry_and_wrap(self):
        stimulus = Stimulus().markers(0x10).configure(1000, 400)
        stimulus.write(Reg.CLEAR).add(wait_idle_entry())
        stimulus.add(preload_entry(0x10, 0xFFFF_FFFF)).add(preload_entry(0x11, 0x00FF_FFFF))
        stimulus.write(Reg.RUN_START, 0x100).hits((MUON, 0x200), (3, 0x210), (MUON, 0x600), (3, 0x611))
        result = finished(stimulus, 0x800, 0x1000)
        self.assertEqual(bank(result, 3)[0x10], 0)
        self.assertEqual(bank(result, 3)[0x11], 0x0100_0000)
        self.assertEqual(bank(result, 1)[0x10], 0xFFFF_FFFF)
        self.assertEqual(bank(result, 1)[0x12], 0)

    def test_preload_with_run_armed_is_refused(self):
        with self.assertRaises(StimulusError):
            prepared().add(preload_entry(0, 1)).run()

    def test_clear_zeroes_counters(self):
        stimulus = prepared().hits((MUON, 0x200), (5, 0x300))
        stimulus.write(Reg.RUN_STOP, 0x800).markers(0x1000).add(counters_entry())
        stimulus.write(Reg.CLEAR).add(counters_entry())
        result = stimulus.run()
        self.assertEqual(result.expect[0], 1)
        self.assertEqual(result.expect[6:], [0] * 6)


class TimeTests(unittest.TestCase):
    def test_run_across_wrap_without_alias(self):
        stimulus = Stimulus().markers(0xFFF000).configure(1000, 300)
        stimulus.write(Reg.CLEAR).add(wait_idle_entry()).write(Reg.RUN_START, 0xFFF800)
        stimulus.hits((MUON, 0xFFFF00)).hits((6, 0x000010)).markers(0x000400)
        for step in range(1, 4095):
            stimulus.markers((0x000400 + step * 0x1000) & 0xFFFFFF)
        stimulus.write(Reg.RUN_STOP, 0x000800)
        stimulus.hits((MUON, 0xFFFF00 + 50), (7, 0xFFFF00 + 150)).markers(0x001000)
        result = stimulus.add(readout_entry(8 * BANK_WORDS)).add(counters_entry()).run()
        self.assertEqual(counters(result)["accepted"], 2)
        self.assertEqual(counters(result)["pileup"], 0)
        self.assertEqual(bank(result, 6)[0x110], 1)
        self.assertEqual(bank(result, 7)[100], 1)


class RunTests(unittest.TestCase):
    def test_stop_before_start_only_disarms(self):
        stimulus = prepared(start=0x400).write(Reg.RUN_STOP, 0x200).markers(0x300)
        stimulus.add(register_entry(Reg.STATUS, 0))
        stimulus.hits((MUON, 0x400), (3, 0x410)).markers(0x420).add(register_entry(Reg.STATUS, 0))
        result = finished(stimulus, 0x1000, 0x1800)
        before, during = (value for _, value in result.registers)
        self.assertEqual(before, START_ARMED)
        self.assertEqual(during & (RUN_ACTIVE | STOP_ARMED | CMD_REFUSED), RUN_ACTIVE)
        self.assertEqual(counters(result)["accepted"], 1)
        self.assertEqual(bank(result, 3)[0x10], 1)


class ArmedTimeTests(unittest.TestCase):
    # Markers on every port at BASE + 10 give the merged time that the times are armed behind
    BASE = 0x000100
    BEHIND = (1 << 23) - 3

    def test_start_far_behind_merged_time_fires_on_next_word(self):
        merged = self.BASE + 10
        stimulus = Stimulus().markers(merged).configure(100, 0)
        stimulus.write(Reg.CLEAR).add(wait_idle_entry())
        stimulus.write(Reg.RUN_START, merged - self.BEHIND).write(Reg.RUN_STOP, self.BASE + 3000)
        stimulus.add(register_entry(Reg.STATUS, 0)).markers(self.BASE + 40)
        stimulus.add(register_entry(Reg.STATUS, 0))
        stimulus.hits((MUON, self.BASE + 50), (5, self.BASE + 60)).markers(self.BASE + 4000)
        stimulus.add(register_entry(Reg.STATUS, 0))
        result = stimulus.add(readout_entry(8 * BANK_WORDS)).add(counters_entry()).run()
        armed, running, ended = (value for _, value in result.registers)
        self.assertEqual(armed, START_ARMED | STOP_ARMED)
        self.assertEqual(running, RUN_ACTIVE | STOP_ARMED)
        self.assertEqual(ended, 0)
        self.assertEqual(counters(result)["accepted"], 1)
        self.assertEqual(bank(result, 5)[10], 1)

    def test_stop_far_behind_merged_time_fires_on_next_word(self):
        merged = self.BASE + 10
        stimulus = Stimulus().configure(100, 0).write(Reg.CLEAR).add(wait_idle_entry())
        stimulus.write(Reg.RUN_START, self.BASE + 5).markers(merged)
        stimulus.write(Reg.RUN_STOP, merged - self.BEHIND).add(register_entry(Reg.STATUS, 0))
        stimulus.markers(self.BASE + 40).add(register_entry(Reg.STATUS, 0))
        stimulus.hits((MUON, self.BASE + 50), (5, self.BASE + 60)).markers(self.BASE + 4000)
        result = stimulus.add(readout_entry(8 * BANK_WORDS)).add(counters_entry()).run()
        armed, ended = (value for _, value in result.registers)
        self.assertEqual(armed, RUN_ACTIVE | STOP_ARMED)
        self.assertEqual(ended, 0)
        self.assertEqual(counters(result), dict.fromkeys(COUNTER_INDEX, 0))
        self.assertEqual(bank(result, 5), [0] * BINS)

    def test_start_before_first_word_waits_for_its_time(self):
        start = 0x82041F
        stimulus = Stimulus().write(Reg.CLEAR).add(wait_idle_entry()).write(Reg.GATE_LENGTH, 400)
        stimulus.write(Reg.RUN_START, start).hits((MUON, start - 400), (3, start - 390))
        stimulus.markers(start - 389).add(register_entry(Reg.STATUS, 0))
        stimulus.hits((MUON, start + 100), (3, start + 150)).markers(start + 151)
        stimulus.add(register_entry(Reg.STATUS, 0))
        result = finished(stimulus, start + 1000, start + 2000)
        before, during = (value for _, value in result.registers)
        self.assertEqual(before, START_ARMED)
        self.assertEqual(during & RUN_ACTIVE, RUN_ACTIVE)
        self.assertEqual(counters(result)["accepted"], 1)
        self.assertEqual(counters(result)["empty"], 0)
        self.assertEqual(bank(result, 3)[0], 1)

    # The first word unwraps near +2^23 and the start near -2^23, yet the start lies after the word
    def test_start_before_first_word_across_half_range_waits(self):
        start = 0x800001
        stimulus = Stimulus().write(Reg.CLEAR).add(wait_idle_entry()).configure(400, 100)
        stimulus.write(Reg.RUN_START, start).hits((MUON, start - 17), (2, start - 7))
        stimulus.markers(start - 6).add(register_entry(Reg.STATUS, 0))
        stimulus.hits((MUON, start + 200), (4, start + 290))
        result = finished(stimulus, start + 1000, start + 2000)
        self.assertEqual(result.registers[0][1], START_ARMED)
        self.assertEqual(counters(result), dict(accepted=1, pileup=0, multiple=0, empty=0, out_of_range=0,
                                                deadtime=0))
        self.assertEqual(bank(result, 4)[90], 1)

    def test_time_half_the_range_away_is_refused(self):
        stimulus = prepared().markers(0x400).write(Reg.RUN_STOP, 0x400 + (1 << 23))
        with self.assertRaisesRegex(StimulusError, "2\\^23 units from the merged time"):
            stimulus.run()


class SwitchedDomainTests(unittest.TestCase):
    def test_words_inside_leave_and_rejoin_are_dropped(self):
        sw_ports = range(9, 17)
        stimulus = Stimulus().markers(0x10).configure(1000, 100)
        stimulus.write(Reg.SW_ON).add(wait_sw_entry(SwState.DRAIN)).write(Reg.SW_REJOIN, 0x40)
        stimulus.markers(0x40, range(17)).write(Reg.CLEAR).add(wait_idle_entry())
        stimulus.write(Reg.RUN_START, 0x100).write(Reg.SW_OFF, 0x1000)
        stimulus.hits((MUON, 0x200), (9, 0x300))
        stimulus.hits((MUON, 0xF80), (1, 0xF90))
        stimulus.hits(*[(port, 0x1000) for port in sw_ports], (MUON, 0x1000))
        stimulus.markers(0x1100).add(wait_sw_entry(SwState.OFF))
        stimulus.write(Reg.SW_ON).add(wait_sw_entry(SwState.DRAIN)).write(Reg.SW_REJOIN, 0x2000)
        stimulus.hits((MUON, 0x1F80), (10, 0x1FF0), (2, 0x2010))
        stimulus.markers(0x2020, range(17)).write(Reg.RUN_STOP, 0x2500)
        stimulus.hits((MUON, 0x2800), (11, 0x2810)).markers(0x3000, range(17))
        result = stimulus.add(readout_entry(16 * BANK_WORDS)).add(counters_entry()).run()
        self.assertEqual(counters(result)["accepted"], 3)
        self.assertEqual(bank(result, 9), [0] * BINS)
        self.assertEqual(bank(result, 1)[0x10], 1)
        self.assertEqual(bank(result, 2)[0x90], 1)
        self.assertEqual(bank(result, 11), [0] * BINS)

    def test_on_is_shown_from_rejoin_command(self):
        stimulus = Stimulus().markers(0x10).write(Reg.SW_ON).add(wait_sw_entry(SwState.DRAIN))
        stimulus.write(Reg.SW_REJOIN, 0x4000).add(register_entry(Reg.STATUS, 0))
        stimulus.add(register_entry(Reg.MERGED_TIME, 0))
        stimulus.write(Reg.CLEAR).add(wait_idle_entry()).add(readout_entry(16 * BANK_WORDS))
        result = stimulus.run()
        status, merged = (value for _, value in result.registers)
        self.assertEqual((status >> 8) & 7, SwState.ON)
        self.assertEqual(merged, 0x10)
        self.assertEqual(result.expect[15 * BANK_WORDS], HEADER + 16)

    def test_clear_in_drain_and_leaving_covers_banks_1_to_8(self):
        stimulus = Stimulus().markers(0x10).configure(1000, 100)
        stimulus.write(Reg.SW_ON).add(wait_sw_entry(SwState.DRAIN))
        stimulus.write(Reg.CLEAR).add(wait_idle_entry()).add(register_entry(Reg.STATUS, 0))
        stimulus.add(readout_entry(8 * BANK_WORDS))
        stimulus.write(Reg.SW_REJOIN, 0x40).markers(0x40, range(17)).write(Reg.RUN_START, 0x100)
        stimulus.hits((MUON, 0x200), (9, 0x300), (MUON, 0x600), (2, 0x610))
        stimulus.write(Reg.RUN_STOP, 0xC00).markers(0x1000, range(17)).add(counters_entry())
        stimulus.write(Reg.SW_OFF, 0x2000).write(Reg.CLEAR).add(counters_entry())
        model = MevModel()
        result = stimulus.run(model)
        self.assertEqual(result.registers[0][1] & CMD_REFUSED, 0)
        self.assertEqual(len(result.expect), 8 * BANK_WORDS + 12)
        self.assertEqual(result.expect[8 * BANK_WORDS], 2)
        self.assertEqual(result.expect[-6:], [0] * 6)
        self.assertEqual(model.sw_state, SwState.LEAVING)
        self.assertEqual(model.banks[8][0x100], 1)
        self.assertEqual(model.banks[1], [0] * BINS)

    def test_sw_event_open_across_leave_is_counted(self):
        stimulus = switched_on().write(Reg.CLEAR).add(wait_idle_entry()).write(Reg.RUN_START, 0x100)
        stimulus.write(Reg.SW_OFF, 0x1000).hits((MUON, 0xE00), (12, 0xFF0))
        stimulus.markers(0x1010, range(17)).add(register_entry(Reg.STATUS, 0))
        held = Stimulus()
        held.entries = stimulus.entries + [wait_sw_entry(SwState.OFF)]
        with self.assertRaises(StimulusError):
            held.run()

        stimulus.markers(0x1200).add(wait_sw_entry(SwState.OFF)).add(register_entry(Reg.STATUS, 0))
        stimulus.write(Reg.RUN_STOP, 0x1300).markers(0x1400).add(counters_entry())
        model = MevModel()
        result = stimulus.run(model)
        leaving, off = (value for _, value in result.registers)
        self.assertEqual((leaving >> 8) & 7, SwState.LEAVING)
        self.assertEqual((off >> 8) & 7, SwState.OFF)
        self.assertEqual(counters(result)["accepted"], 1)
        self.assertEqual(model.statistics["increments"], 1)

    def test_status_while_leaving_may_have_ended_is_refused(self):
        stimulus = switched_on().write(Reg.SW_OFF, 0x1000).markers(0x1010, range(17))
        stimulus.add(register_entry(Reg.STATUS, 0))
        with self.assertRaises(TimingAmbiguity):
            stimulus.run()

    def test_sw_hit_while_off_is_refused(self):
        stimulus = Stimulus().markers(0x10).hits((9, 0x20))
        with self.assertRaises(StimulusError):
            stimulus.run()


class ClearTimingTests(unittest.TestCase):
    def test_start_behind_waiting_clear_is_late(self):
        stimulus = prepared(gate=500, pileup=100)
        stimulus.write(Reg.RUN_STOP, 0x300).hits((MUON, 0x2F0)).markers(0x320)
        stimulus.write(Reg.CLEAR).write(Reg.RUN_START, 0x1000)
        stimulus.hits((MUON, 0x1010), (1, 0x1020)).markers(0x1030)
        stimulus.write(Reg.RUN_STOP, 0x1100).markers(0x1200).add(counters_entry())
        stimulus.write(Reg.RUN_START, 0x1300).hits((MUON, 0x1310)).write(Reg.RUN_STOP, 0x1400)
        stimulus.markers(0x2000).add(counters_entry()).add(register_entry(Reg.STATUS, 0))
        result = stimulus.run()
        self.assertEqual(result.expect[:6], [0] * 6)
        self.assertEqual(result.expect[6:12], [0, 0, 0, 1, 0, 0])
        self.assertEqual(result.registers[-1][1] & CLEAR_LATE, CLEAR_LATE)

    def test_clear_runs_with_start_armed(self):
        stimulus = Stimulus().markers(0x10).configure(500, 100)
        stimulus.write(Reg.RUN_START, 0x2000).write(Reg.CLEAR)
        for step in range(80):
            stimulus.markers(0x100 + step)
        stimulus.hits((MUON, 0x2000), (1, 0x2010)).write(Reg.RUN_STOP, 0x2400).markers(0x3000)
        stimulus.add(register_entry(Reg.STATUS, 0))
        result = stimulus.add(readout_entry(8 * BANK_WORDS)).add(counters_entry()).run()
        self.assertEqual(result.registers[-1][1] & CLEAR_LATE, 0)
        self.assertEqual(counters(result)["accepted"], 1)
        self.assertEqual(bank(result, 1)[0x10], 1)

    def test_waiting_clear_starts_when_gate_closes(self):
        stimulus = prepared(gate=500, pileup=100)
        stimulus.write(Reg.RUN_STOP, 0x300).hits((MUON, 0x2F0)).markers(0x320)
        stimulus.write(Reg.CLEAR).write(Reg.RUN_START, 0x1000).markers(0x4F0)
        for step in range(20):
            stimulus.markers(0x500 + step)
        stimulus.hits((MUON, 0x1000), (1, 0x1010))
        for step in range(80):
            stimulus.markers(0x1100 + step)
        stimulus.hits((MUON, 0x1200), (2, 0x1210)).add(register_entry(Reg.STATUS, 0))
        result = finished(stimulus, 0x1800, 0x2000)
        self.assertEqual(result.registers[-1][1] & CLEAR_LATE, CLEAR_LATE)
        self.assertEqual(result.expect[-6:], [1, 0, 0, 0, 0, 1])
        self.assertEqual(bank(result, 2)[0x10], 1)

    def test_start_as_waiting_clear_may_begin_is_refused(self):
        stimulus = prepared(gate=500, pileup=100)
        stimulus.write(Reg.RUN_STOP, 0x300).hits((MUON, 0x2F0)).markers(0x320)
        stimulus.write(Reg.CLEAR).write(Reg.RUN_START, 0x1000).markers(0x4F0)
        stimulus.hits((MUON, 0x1000)).markers(0x1100)
        with self.assertRaises(TimingAmbiguity):
            stimulus.run()

    def test_start_in_uncertain_clear_window_is_refused(self):
        stimulus = prepared(gate=500, pileup=100)
        stimulus.write(Reg.RUN_STOP, 0x300).markers(0x400).add(wait_idle_entry())
        stimulus.write(Reg.CLEAR).write(Reg.RUN_START, 0x2000)
        for step in range(40):
            stimulus.markers(0x1010 + step)
        stimulus.hits((MUON, 0x2000)).markers(0x2100)
        with self.assertRaises(TimingAmbiguity):
            stimulus.run()


class StimulusTests(unittest.TestCase):
    def test_port_going_back_is_refused(self):
        stimulus = Stimulus().markers(0x100).hits((3, 0x0F0))
        with self.assertRaises(StimulusError):
            stimulus.run()

    def test_lint_catches_missing_flush_and_gap(self):
        case = generate.case_run_edges()
        self.assertEqual(generate.lint(case.items), [])
        barrier = next(index for index, item in enumerate(case.items)
                       if index > 20 and item[0] != "hit" and case.items[index - 1][0] == "hit")
        broken = case.items[:barrier - 1] + case.items[barrier:]
        self.assertTrue(any("not flushed" in problem for problem in generate.lint(broken)))
        hits = [index for index, item in enumerate(case.items) if item[0] == "hit" and item[1] == 5]
        late = list(case.items[hits[3]])
        late[2] += 5000
        broken = case.items[:hits[3]] + [tuple(late)] + case.items[hits[3] + 1:]
        self.assertTrue(generate.lint(broken))

    def test_cases_on_disk_match_generator(self):
        for builder in generate.CASE_BUILDERS:
            case, entries, result = generate.build(builder)
            folder = generate.CASES / case.name
            self.assertTrue((folder / "stim.hex").exists(), f"{case.name} not generated")
            stim = [line for line in (folder / "stim.hex").read_text().split("\n")
                    if line and not line.startswith("//")]
            expect = [line for line in (folder / "expect.hex").read_text().split("\n")
                      if line and not line.startswith("//")]
            self.assertEqual(first_difference(stim, [f"{entry:016x}" for entry in entries]), None,
                             f"{case.name} stim.hex")
            self.assertEqual(first_difference(expect, [f"{word:08x}" for word in result.expect]), None,
                             f"{case.name} expect.hex")


if __name__ == "__main__":
    unittest.main()
