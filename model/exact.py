#!/usr/bin/env python3
"""Expected formatter output of the testbench's bit-exact runs.

Writes tests/cases/CASE/exact_RUN.hex for the testbench at 7.5 ns and exact_RUN_PERIODps.hex at each
other period in PERIODS (exact_workload_6667ps.hex at 6.667 ns), which are generated and committed
with this script. The partition model (pair_model) detects both tracks of each group from the samples
that the testbench drives, with its added noise, and the top model (top_model) finds the sync marks
and builds the frame pairs that rch_top must deliver, bit errors included. The runs are planned in
sample edges, which the testbench's clocks in ps place on the ring clock's edges, so that a plan
holds at one period only.

The file holds 32-bit hex words. Its word count comes first and last, and between them, per group:
the frame pair count, the added noise in thousandths of an LSB, the stop count, five words per stop
for MAX_STOPS stops (sample of the flag's fall, sample of the return, where a stopped clock runs
again or a kept clock's flag rises, LMS_CONFIG to INIT_FREQ in bytes 0 to 3, front-end gain in
sixteenths from the return, last gated edge), the power-on reset count, three words per reset for
MAX_RESETS resets (last sample edge before por_n falls, first edge after it rises, scan_mode), the
ring write count, three words per write for MAX_WRITES writes (sample edge at which the group takes
it, register address, data), and then each frame pair's frame number and 128 words. A group that
the run compares only with the data written has the frame pair count ffffffff, no noise, no stops,
resets or writes, and no frame pairs.
"""
import argparse
import dataclasses
import pathlib
from dataclasses import dataclass, field

import numpy as np

import pair_model
import tape_format as fmt
import top_model

GROUPS = 4
ROOT = pathlib.Path(__file__).resolve().parent.parent
MASK = 0xFFFFFFFF
MAX_STOPS = 4
STOP_WORDS = 5
MAX_RESETS = 2
RESET_WORDS = 3
MAX_WRITES = 6
WRITE_WORDS = 3

# testbench timing in sample periods: the edges that the clock keeps after the flag falls, and the
# edges from the clock's return to the flag's rise
STOP_EDGES = 32
FLAG_DELAY = 8
SETTLE = 1100
DEFAULTS = dict(lms_config=0x07, loop_config=0x91, init_main=0x80, init_freq=0x00)
REGISTERS = ("lms_config", "loop_config", "init_main", "init_freq")


@dataclass
class Stop:
    fall: int
    restart: int
    save_slot: int = 0
    restore_slot: int = 0
    settings: dict = field(default_factory=dict)
    gain: int = 16
    last_gated: int = 0
    keep_clock: bool = False


@dataclass
class Run:
    case: str
    noise_milli: tuple
    last_frame: object
    upper_source: tuple = (0, 1, 2, 3)
    stops: object = None
    resets: object = None
    negate: object = None
    top_events: object = None
    holds: object = None
    writes: object = None
    exact_groups: tuple = (True,) * 4


class Timing:
    """Mark positions of the case, as the testbench reads them from timing.hex."""

    def __init__(self, case, upper_source):
        folder = ROOT / "tests" / "cases" / case
        self.frames = int((folder / "size.hex").read_text().split()[1], 16)
        self.values = [int(v, 16) for v in (folder / "timing.hex").read_text().split()]
        self.upper_source = upper_source

    def mark_start(self, group, track, frame):
        source = self.upper_source[group] if track == 1 else group
        return self.values[((source * 2 + track) * self.frames + frame) * 2]

    def first_mark(self, group, frame):
        return min(self.mark_start(group, t, frame) for t in range(2))

    def track_end(self, group, track, frame):
        source = self.upper_source[group] if track == 1 else group
        return self.values[((source * 2 + track) * self.frames + frame) * 2 + 1]

    def mid_frame(self, group, frame):
        return (self.mark_start(group, 0, frame) + self.track_end(group, 0, frame)) // 2

    def frame_end(self, group, frame):
        return max(self.track_end(group, t, frame) for t in range(2))

    def nth_mark_frame(self, group, index, nth):
        result = -1
        for track in range(2):
            marks = [k for k in range(self.frames) if self.mark_start(group, track, k) >= index]
            if len(marks) < nth:
                return -1
            result = max(result, marks[nth - 1])
        return result

    def settled_fall(self, group, frame, hold):
        return self.first_mark(group, frame) - SETTLE - FLAG_DELAY - hold


def stop_for(group, index, hold, save_slot, restore_slot, **more):
    """stop_for of the testbench: the flag falls in the sample in which wait_index returns, and the
    clock returns hold samples after the planned one."""
    return Stop(wait_index(group, index), index + hold, save_slot, restore_slot, **more)


def stop_restart_stops(timing):
    """The stops of test=stop_restart, in the order and at the samples that its task plans them."""
    save = (5, 1, 2, 1)
    restore = (5, 6, 2, 1)
    stops = [[] for _ in range(GROUPS)]

    stops[0].append(stop_for(0, timing.settled_fall(0, 3, 300), 300, save[0], restore[0]))
    stops[1].append(stop_for(1, timing.settled_fall(1, 4, 300), 300, save[1], restore[1], settings=LIMITS, gain=7))
    early = 0 if timing.mark_start(2, 0, 5) < timing.mark_start(2, 1, 5) else 1
    fall = timing.mark_start(2, early, 5) - FLAG_DELAY - 4 - 700
    stops[2].append(stop_for(2, fall, 700, save[2], restore[2]))

    # the second stop of group 3 falls 4 samples after its flag rises, inside the restore wait
    fall = timing.settled_fall(3, 7, 400) - 4 - FLAG_DELAY - 400
    frozen = dict(lms_config=0x17, init_main=0x00)
    stops[3].append(stop_for(3, fall, 400, save[3], restore[3], settings=frozen))
    rise = edge_time(3, stops[3][0].restart + FLAG_DELAY - 1) + DATA_DELAY
    seen = sample_at(3, core_edge_after(rise))
    fall = wait_index(3, seen + 4)
    stops[3].append(Stop(fall, fall + 400, save[3], restore[3]))

    stops[0].append(stop_for(0, timing.settled_fall(0, 9, 300), 300, save[0], restore[0]))
    return stops


# testbench clocks in ps: the first edge of each sample clock and the offset of its period from the
# core clock's, the ring clock, and the release of the first power-on reset
SAMPLE_START = tuple(400 + 1300 * g for g in range(GROUPS))
SAMPLE_OFFSET = (0, -4, 4, -2)
RING_PERIOD = 40000
POR_WIDTH = 100000
POR_RELEASE = 500000
DATA_DELAY = 3400

# core clock periods in ps at which the testbench runs; the first is the base, whose plans keep the
# plain names and which sets the leads that other periods scale
PERIODS = (7500, 6667)
BASE_PERIOD = PERIODS[0]
CORE_PERIOD = BASE_PERIOD
SAMPLE_PERIOD = tuple(BASE_PERIOD + offset for offset in SAMPLE_OFFSET)


def use_period(period):
    global CORE_PERIOD, SAMPLE_PERIOD
    CORE_PERIOD = period
    SAMPLE_PERIOD = tuple(period + offset for offset in SAMPLE_OFFSET)


def at_period(base):
    """A lead in ps that the base period sets in sample periods, at_period of the testbench."""
    return (base * CORE_PERIOD + BASE_PERIOD // 2) // BASE_PERIOD


def ring_room(samples):
    """Samples that the base period sets as room for ring accesses, at the period in use. The ring clock
    is the same at every period, so the room keeps its time rather than its count."""
    return samples * BASE_PERIOD // CORE_PERIOD


def edge_after(group, time):
    return (time - SAMPLE_START[group]) // SAMPLE_PERIOD[group] + 1


def edge_time(group, index):
    return SAMPLE_START[group] + SAMPLE_PERIOD[group] * index


def sample_at(group, time):
    """tape_index of the testbench at a time, the last sample edge at or before it."""
    return (time - SAMPLE_START[group]) // SAMPLE_PERIOD[group]


def core_edge_after(time):
    return (time - CORE_PERIOD // 2) // CORE_PERIOD * CORE_PERIOD + CORE_PERIOD + CORE_PERIOD // 2


def wait_time(group, index):
    """The time at which wait_index(group, index) returns: 1 ns after the first core clock edge at
    which the group's tape index has reached index. A sample clock a little faster than the core
    clock can pass an index between two core edges."""
    time = core_edge_after(edge_time(group, index) - 1)
    return time + 1000


def wait_index(group, index):
    return sample_at(group, wait_time(group, index))


def core_edge_time(index):
    """The time at which wait_index(0, index) returns."""
    return wait_time(0, index)


def resets_at(assert_time, release_time, scan_mode):
    return [(edge_after(g, assert_time) - 1, edge_after(g, release_time), scan_mode) for g in range(GROUPS)]


def drop_then_scan_resets(timing):
    """The power-on resets of test=drop_then_scan: in scan_mode in mid-frame 6, and without it at
    the sample that the reference plans for the return to func."""
    start = core_edge_time(timing.mid_frame(0, 6))
    ring = start + POR_WIDTH
    ring = (ring - RING_PERIOD // 2) // RING_PERIOD * RING_PERIOD + RING_PERIOD + RING_PERIOD // 2
    first = resets_at(start, ring + 3000, True)
    final = max(timing.nth_mark_frame(g, first[g][1], 2) for g in range(GROUPS))
    back = core_edge_time(max(timing.frame_end(g, final) for g in range(GROUPS)) + SCAN_MARGIN)
    second = resets_at(back, back + 1000 + POR_WIDTH, False)
    return [[first[g], second[g]] for g in range(GROUPS)]


def por_running_resets(timing):
    """The power-on reset of test=por_running, after its two ring writes in mid-frame 1."""
    start = core_edge_time(timing.mid_frame(0, 1) + ring_room(POR_RUNNING_DELAY))
    return [[reset] for reset in resets_at(start, start + POR_WIDTH, False)]


# samples from mid-frame 1 to the power-on reset of test=por_running, room for two ring writes
POR_RUNNING_DELAY = 300


def reset_core_events(timing):
    """SYNC_TOL of 1 and the core soft reset of test=reset_core, which follow mid-frame 1 by the
    time of a ring write and of a posted command, about 50 and 90 samples at 7.5 ns."""
    start = timing.mid_frame(0, 1)
    return [(start + ring_room(50), "tolerance", 1), (start + ring_room(90), "clear", None)]


def drop_then_scan_last(timing):
    resets = drop_then_scan_resets(timing)
    return max(timing.nth_mark_frame(g, resets[g][1][1], 2) for g in range(GROUPS))


def drop_then_scan_holds(timing):
    """The flags of test=drop_then_scan that fall in scan_mode with every clock kept, SCAN_HOLD samples
    after the release, and rise again under the return to func."""
    released = drop_then_scan_resets(timing)[0][0][1]
    time = wait_time(0, released + SCAN_HOLD)
    return [[sample_at(g, time)] for g in range(GROUPS)]


# samples from the release in scan_mode to the fall of the held flags
SCAN_HOLD = 200


def drop_then_scan_negate(timing):
    start = timing.mark_start(0, 0, 2)
    return [(start + 4, start + 28), (-1, -1), (-1, -1), (-1, -1)]


# samples from the end of the last frame pair of the scan_mode span to the return to func
SCAN_MARGIN = 1500


def por_stopped_plan(timing):
    """Samples of test=por_stopped: every flag falls at once, POR_STOPPED_LEAD samples before group 0's
    mark of frame 2; groups 0 and 1 lose their clocks and 2 and 3 keep them. por_n pulses
    POR_STOPPED_DELAY samples later, and each group returns POR_STOPPED_BACK samples after its first edge
    after the release, both counts at 7.5 ns, which leave room for the ring accesses between."""
    time = wait_time(0, timing.first_mark(0, 2) - POR_STOPPED_LEAD)
    falls = [sample_at(g, time) for g in range(GROUPS)]
    start = core_edge_time(falls[0] + ring_room(POR_STOPPED_DELAY))
    resets = resets_at(start, start + POR_WIDTH, False)
    back = ring_room(POR_STOPPED_BACK)
    stops = [[Stop(falls[g], resets[g][1] + back, keep_clock=g >= 2)] for g in range(GROUPS)]
    return stops, [[reset] for reset in resets]


POR_STOPPED_LEAD = 2000
POR_STOPPED_DELAY = 700
POR_STOPPED_BACK = 300


def ring_stops(timing):
    """The two stops of group 1 in test=ring: slot 1 saved and restored, then slot 4."""
    stops = [[] for _ in range(GROUPS)]
    stops[1].append(stop_for(1, 3500, 900, 1, 1))
    stops[1].append(stop_for(1, timing.settled_fall(1, 3, 900), 900, 4, 4))
    return stops


# group 1 restarts from the initial values with a centre tap of 1.99, an LMS step 4 times the
# default and its samples at 7/16, so that the centre tap wants about 2.3 and is held at 2.0
LIMITS = dict(lms_config=0x05, init_main=0xFF)

RUNS = {
    "workload": Run(case="nominal", noise_milli=(2800, 3100, 3000, 3000), last_frame=7),
    "reset_core": Run(case="nominal", noise_milli=(2700,) * GROUPS, last_frame=3, top_events=reset_core_events),
    "por_running": Run(case="nominal", noise_milli=(2700,) * GROUPS, last_frame=3, resets=por_running_resets),
    "skew": Run(case="skew", noise_milli=(2800,) * GROUPS, last_frame=3),
    "ring": Run(case="nominal", noise_milli=(2600,) * GROUPS, last_frame=4, stops=ring_stops),
    "side_by_side": Run(case="nominal", noise_milli=(2700, 0, 0, 0), last_frame=7, upper_source=(2, 1, 2, 3),
                        exact_groups=(True, False, False, False)),
    "reset_save": Run(case="nominal", noise_milli=(2700,) * GROUPS,
                      last_frame=lambda timing: reset_save_plan(timing)[2],
                      stops=lambda timing: reset_save_plan(timing)[0],
                      writes=lambda timing: reset_save_plan(timing)[1]),
    "reset_sample": Run(case="nominal", noise_milli=(2700,) * GROUPS,
                        last_frame=lambda timing: reset_sample_plan(timing)[1],
                        writes=lambda timing: reset_sample_plan(timing)[0]),
    "por_stopped": Run(case="nominal", noise_milli=(2700,) * GROUPS, last_frame=3,
                       stops=lambda timing: por_stopped_plan(timing)[0],
                       resets=lambda timing: por_stopped_plan(timing)[1]),
    "drop_then_scan": Run(case="nominal", noise_milli=(2600,) * GROUPS, last_frame=drop_then_scan_last,
                          resets=drop_then_scan_resets, negate=drop_then_scan_negate, holds=drop_then_scan_holds),
    "stop_restart": Run(case="nominal", noise_milli=(2500,) * GROUPS, last_frame=10, stops=stop_restart_stops),
}


# ring cycles between the writes of a planned sequence, room for one access and its answer
RING_ACCESS = 10
ADDRESSES = dict(command=0x01, save_slot=0x02, restore_slot=0x03, lms_config=0x05, loop_config=0x06, init_main=0x07,
                 init_freq=0x08)


def ring_cycle_after(time):
    """Number of the first ring clock edge after a time; edge c rises at c periods less half a period."""
    return (time + RING_PERIOD // 2) // RING_PERIOD + 1


def ring_edge_time(cycle):
    return cycle * RING_PERIOD - RING_PERIOD // 2


def taken_edge(group, cycle):
    """The sample edge at which a group takes a write posted into an empty ring at ring edge cycle:
    byte 2 passes its node 7 - group cycles later, and the toggle's two synchronizer stages and
    the register behind them take the three sample edges after that."""
    return edge_after(group, ring_edge_time(cycle + 7 - group)) + 2


def planned_writes(time, writes):
    """Writes posted RING_ACCESS cycles apart from the first ring edge after a time, as the
    testbench's planned_write posts them: the group, sample edge, register name and data of each,
    and the ring cycle of the last post."""
    cycle = ring_cycle_after(time)
    result = []
    for group, name, value in writes:
        result.append((group, taken_edge(group, cycle), name, value))
        last = cycle
        cycle += RING_ACCESS
    return result, last


def reset_sample_plan(timing):
    """The soft resets and register writes of test=reset_sample, and its last frame pair: group 1 in
    mid-frame 1, the other groups in mid-frame 2, then groups 0 and 2 with a start frequency far off and
    the largest LMS step, and again with the defaults RESET_SAMPLE_FAR samples later."""
    writes = [[] for _ in range(GROUPS)]
    plan = []
    plan += planned_writes(wait_time(1, timing.mid_frame(1, 1)), [(1, "command", 1)])[0]
    plan += planned_writes(wait_time(0, timing.mid_frame(0, 2)), [(g, "command", 1) for g in (0, 2, 3)])[0]
    third = max(timing.frame_end(g, 5) for g in range(GROUPS)) + RESET_SAMPLE_LAG
    far, cycle = planned_writes(wait_time(0, third), [(0, "init_freq", 0x80), (2, "lms_config", 0x00),
                                                        (0, "command", 1), (2, "command", 1)])
    back = sample_at(2, ring_edge_time(cycle) + 1000) + RESET_SAMPLE_FAR
    near, cycle = planned_writes(wait_time(2, back), [(0, "init_freq", 0x00), (2, "lms_config", 0x07),
                                                      (0, "command", 1), (2, "command", 1)])
    for group, edge, name, value in plan + far + near:
        writes[group].append((edge, name, value))
    time = ring_edge_time(cycle + RING_ACCESS)
    last = max(timing.nth_mark_frame(g, sample_at(g, time), 2) for g in range(GROUPS)) + 1
    return writes, last


# samples from the end of frame 5 to the third step of test=reset_sample, and the span of its far-off settings
RESET_SAMPLE_LAG = 800
RESET_SAMPLE_FAR = 4400


def reset_save_plan(timing):
    """The stop, soft resets and register writes of group 2 in test=reset_save, and its last frame pair.
    A soft reset is posted so that its byte 2 passes the node 26 ns after the flag falls (at 7.5 ns, in
    proportion at other periods) and arrives inside the save, which absorbs it; the stop freezes
    adaptation on a zero initial centre tap and restores slot 2. Later a soft reset onto the frozen
    initial values delivers nothing until the defaults return RESET_SAVE_FROZEN samples after it."""
    stops = [[] for _ in range(GROUPS)]
    writes = [[] for _ in range(GROUPS)]
    (cut, cycle) = planned_writes(wait_time(2, timing.settled_fall(2, 2, 400) - 5 * 8), [(2, "command", 1)])
    fall = sample_at(2, ring_edge_time(cycle + 7 - 2) - at_period(26000))
    frozen = dict(lms_config=0x17, init_main=0x00)
    stops[2].append(Stop(fall, fall + 400, 2, 2, settings=frozen))
    second = timing.frame_end(2, 3) + RESET_SAVE_LAG
    onto, cycle = planned_writes(wait_time(2, second), [(2, "restore_slot", 7), (2, "command", 1)])
    back = sample_at(2, ring_edge_time(cycle) + 1000) + RESET_SAVE_FROZEN
    defaults, cycle = planned_writes(wait_time(2, back), [(2, "lms_config", 0x07), (2, "init_main", 0x80),
                                                          (2, "command", 1)])
    writes[2] = [(edge, name, value) for _, edge, name, value in cut + onto + defaults]
    last = timing.nth_mark_frame(2, sample_at(2, ring_edge_time(cycle + RING_ACCESS)) + 60, 2) + 1
    return stops, writes, last


# samples from the end of group 2's frame 3 to the soft reset onto frozen initial values, and the span
# of those values
RESET_SAVE_LAG = 800
RESET_SAVE_FROZEN = 5000


def noise(group, index, lane, milli):
    """front_end_noise of the testbench."""
    value = (index * 0x9E3779B1 + (4 * group + lane + 1) * 0x85EBCA6B) & MASK
    value ^= value >> 15
    value = (value * 0x2C1B3C6D) & MASK
    value ^= value >> 12
    value = (value * 0x297A2D39) & MASK
    value ^= value >> 15
    total = sum((value >> (8 * i)) & 0xFF for i in range(4)) - 510
    numerator = total * milli + (-73900 if total < 0 else 73900)
    quotient = abs(numerator) // 147800
    return quotient if numerator >= 0 else -quotient


def front_end(words, run, group, index, gain, negate):
    """front_end_word of the testbench."""
    word = words[group][index]
    upper = words[run.upper_source[group]][index]
    word = (word & 0xFFF) | (upper & 0xFFF000)
    if negate[0] <= index < negate[1]:
        own = (word >> 6) & 63
        word = (word & ~0xFC0) | ((0x1F if own == 0x20 else -own & 63) << 6)
    out = 0
    for lane in range(4):
        value = pair_model.signed6((word >> (6 * lane)) & 63)
        if run.noise_milli[group] > 0:
            value += noise(group, index, lane, run.noise_milli[group])
        value = value * gain >> 4
        out |= (max(-32, min(31, value)) & 63) << (6 * lane)
    return out


def read_case(name):
    folder = ROOT / "tests" / "cases" / name
    samples, frames = (int(v, 16) for v in (folder / "size.hex").read_text().split())
    lines = (folder / "samples.hex").read_text().split()
    words = [[(int(line, 16) >> (24 * g)) & 0xFFFFFF for line in lines] for g in range(GROUPS)]
    written = np.array([int(v, 16) for v in (folder / "frames.hex").read_text().split()], dtype=np.uint64)
    written = written.astype(np.uint32).reshape(GROUPS, frames, fmt.WORDS_PER_PAIR)
    return samples, words, written


def bit_count(values):
    return int(sum(bin(int(v)).count("1") for v in values))


def simulate(run, group, stops, samples, words):
    """Elastic buffer words of both tracks in each span between power-on resets, with the sample
    index from which each word can be read and the index after which the span ends."""
    model = pair_model.Group()
    plan = list(stops)
    resets = list(run.resets[group]) if run.resets else []
    negate = run.negate[group] if run.negate else (-1, -1)
    holds = list(run.holds[group]) if run.holds else []
    writes = {}
    for edge, name, value in run.writes[group] if run.writes else []:
        writes.setdefault(edge, []).append((name, value))
    stop = None
    flag = 1
    gain = 16
    released = edge_after(group, POR_RELEASE)
    spans = [[0, None]]
    for index in range(released, samples):
        if resets and index == resets[0][0] + 1:
            _, released, scan_mode = resets.pop(0)
            model.por(scan_mode)
            spans[-1][1] = index - 1
            spans.append([len(model.segments), None])
            if stop is None or stop.restart < index:
                stop, flag = None, 1
        if index < released:
            continue
        if holds and index == holds[0] + 1:
            holds.pop(0)
            flag = 0
        if plan and index == plan[0].fall + 1:
            stop = plan.pop(0)
            flag = 0
            model.config.update(save_slot=stop.save_slot, restore_slot=stop.restore_slot)
            model.config.update(stop.settings)
        if stop is not None and stop.keep_clock:
            if index == stop.restart + 1:
                flag = 1
                stop = None
        elif stop is not None:
            if stop.fall + STOP_EDGES < index < stop.restart:
                continue
            if index == stop.restart + 1:
                gain = stop.gain
            if index == stop.restart + FLAG_DELAY:
                flag = 1
                stop = None
        taken = writes.pop(index, [])
        request = any(name == "command" for name, _ in taken)
        landing = [(name, value) for name, value in taken if name != "command"]
        model.edge(index, flag, front_end(words, run, group, index - 1, gain, negate), request, landing)
    if writes:
        raise ValueError(f"group {group}: writes at samples {sorted(writes)} were never taken")

    for stop in stops:
        closing = [last for first, _, last in model.segments if first <= stop.fall + STOP_EDGES and last > stop.fall]
        stop.last_gated = max(closing) if closing else stop.fall

    result = []
    for number, (first_segment, end) in enumerate(spans):
        following = spans[number + 1][0] if number + 1 < len(spans) else len(model.segments)
        words_out = [[], []]
        ready = [[], []]
        for first, pair, last in model.segments[first_segment:following]:
            for t, entries in enumerate(pair.words(last - first)):
                for value, mark, edge in entries:
                    words_out[t].append((value, mark))
                    ready[t].append(first + edge + READ_LATENCY)
        result.append((words_out, ready, end))
    return result


# core cycles from the write edge of an elastic buffer word to its first step in the sync detector
READ_LATENCY = 8

# a frame pair completed this many samples before a power-on reset has left the formatter port, after
# up to three others
DELIVERY_MARGIN = 600


def top_pairs(buffer_words, ready, end, events):
    """group_pairs, which must not change when any event of the top moves by EVENT_GUARD cycles."""
    result = top_model.group_pairs(buffer_words, ready, until=end, events=events)
    for number in range(len(events)):
        for shift in (-EVENT_GUARD, EVENT_GUARD):
            moved = list(events)
            moved[number] = (moved[number][0] + shift,) + tuple(moved[number][1:])
            other = top_model.group_pairs(buffer_words, ready, until=end, events=moved)
            if len(other) != len(result) or any((a[1] != b[1]).any() for a, b in zip(result, other)):
                raise ValueError(f"the frame pairs depend on the time of {events[number][1]} within {EVENT_GUARD} cycles")
    return result


# core cycles within which the time of a ring write to the top or a core soft reset is not predicted
EVENT_GUARD = 200


def expected_pairs(run, group, stops, samples, words, written_all):
    delivered = []
    errors = 0
    events = run.top_events if run.top_events else []

    # track B carries the odd codeword words, from the group that feeds samples [23:12]
    written = written_all[group].copy()
    written[:, 1::2] = written_all[run.upper_source[group], :, 1::2]
    for buffer_words, ready, end in simulate(run, group, stops, samples, words):
        for cycle, pair_words in top_pairs(buffer_words, ready, end, events):
            if end is not None and cycle > end - DELIVERY_MARGIN:
                raise ValueError(f"group {group}: a frame pair completes {end - cycle} samples before a reset")
            distance = [bit_count(pair_words ^ written[k]) for k in range(written.shape[0])]
            frame = int(np.argmin(distance))
            if frame > run.last_frame:
                break
            delivered.append((frame, pair_words))
            errors += distance[frame]
    return delivered, errors


def stop_words(stops):
    lines = [len(stops)]
    settings = dict(DEFAULTS)
    for stop in stops:
        settings.update(stop.settings)
        packed = sum(settings[name] << (8 * i) for i, name in enumerate(REGISTERS))
        lines += [stop.fall, stop.restart, packed, stop.gain, stop.last_gated]
    return lines + [0] * (STOP_WORDS * (MAX_STOPS - len(stops)))


def plan_path(case, name):
    suffix = "" if CORE_PERIOD == BASE_PERIOD else f"_{CORE_PERIOD}ps"
    return ROOT / "tests" / "cases" / case / f"exact_{name}{suffix}.hex"


def generate(name, run):
    samples, words, written = read_case(run.case)
    timing = Timing(run.case, run.upper_source)
    stops = run.stops(timing) if run.stops else [[] for _ in range(GROUPS)]
    run = dataclasses.replace(run, resets=run.resets(timing) if run.resets else None,
                              holds=run.holds(timing) if run.holds else None,
                              writes=run.writes(timing) if run.writes else None,
                              negate=run.negate(timing) if run.negate else None,
                              top_events=run.top_events(timing) if run.top_events else None,
                              last_frame=run.last_frame if isinstance(run.last_frame, int) else run.last_frame(timing))
    path = plan_path(run.case, name)
    lines = []
    for group in range(GROUPS):
        if not run.exact_groups[group]:
            lines += [MASK, 0, 0] + [0] * (STOP_WORDS * MAX_STOPS) + [0] * (1 + RESET_WORDS * MAX_RESETS)
            lines += [0] * (1 + WRITE_WORDS * MAX_WRITES)
            print(f"{name} at {CORE_PERIOD} ps group {group}: compared with the data written")
            continue
        delivered, errors = expected_pairs(run, group, stops[group], samples, words, written)
        bits = len(delivered) * fmt.WORDS_PER_PAIR * 32
        frames = [frame for frame, _ in delivered]
        print(f"{name} at {CORE_PERIOD} ps group {group}: frame pairs {frames}, {errors} user bit errors in {bits} "
              f"({errors / max(bits, 1):.1e})")
        resets = run.resets[group] if run.resets else []
        lines += [len(delivered), run.noise_milli[group]] + stop_words(stops[group]) + [len(resets)]
        lines += [value for reset in resets for value in (reset[0], reset[1], int(reset[2]))]
        lines += [0] * (RESET_WORDS * (MAX_RESETS - len(resets)))
        writes = run.writes[group] if run.writes else []
        lines += [len(writes)] + [value for edge, name, data in writes for value in (edge, ADDRESSES[name], data)]
        lines += [0] * (WRITE_WORDS * (MAX_WRITES - len(writes)))
        for frame, pair_words in delivered:
            lines += [frame] + [int(w) for w in pair_words]
    lines = [len(lines) + 2] + lines + [len(lines) + 2]
    path.write_text("".join(f"{value:08x}\n" for value in lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--period", type=int, action="append", choices=PERIODS, help="core clock period in ps")
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    args = parser.parse_args()
    for period in args.period or PERIODS:
        use_period(period)
        for name in args.runs:
            generate(name, RUNS[name])


if __name__ == "__main__":
    main()
