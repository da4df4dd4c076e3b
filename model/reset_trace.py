#!/usr/bin/env python3
import argparse
import copy
import dataclasses
import sys
from concurrent.futures import ProcessPoolExecutor

import numpy as np

import exact
import generate
import pair_model
import tape_format as fmt
import top_model
from track_model import ACQUIRE_BITS

RUN = "reset_save"
GROUP = 2
PAIR_LINES = 1 + fmt.WORDS_PER_PAIR
GROUP_HEADER = 3 + exact.STOP_WORDS * exact.MAX_STOPS + 1 + exact.RESET_WORDS * exact.MAX_RESETS
GROUP_HEADER += 1 + exact.WRITE_WORDS * exact.MAX_WRITES

# bit alignment of the detected stream against the written one: window, stride, search reach and the
# detector's lag in bits behind the sample clock
ALIGN_BITS = 48
ALIGN_STRIDE = 8
ALIGN_REACH = 120
ALIGN_LIMIT = 6
DETECT_LAG = 28

# marks after the reset up to which a sweep point is followed, and the bit errors above which a
# delivered frame pair counts as corrupt rather than noisy
HORIZON_MARKS = 4
CORRUPT_BITS = 100
SETTLE_MARGIN = 600


class Failure(Exception):
    pass


class Tape:
    """The nominal case and the plan of reset_save at one period."""

    def __init__(self, period, noise_milli=None):
        exact.use_period(period)
        self.period = period
        run = exact.RUNS[RUN]
        self.timing = exact.Timing(run.case, run.upper_source)
        self.samples, self.words, self.written = exact.read_case(run.case)
        stops, writes, last = exact.reset_save_plan(self.timing)
        self.plan_path = exact.plan_path(run.case, RUN)
        if len(stops[GROUP]) != 1 or stops[GROUP][0].keep_clock:
            raise Failure(f"expected one stop of group {GROUP} with its clock stopped, got {stops[GROUP]}")
        names = [name for _, name, _ in writes[GROUP]]
        if names[-3:] != ["lms_config", "init_main", "command"] or names.count("command") != 3:
            raise Failure(f"group {GROUP}'s writes are not the three soft resets of {RUN}: {names}")
        self.stop = stops[GROUP][0]
        self.writes = writes[GROUP]
        self.landing = self.writes[-1][0]
        self.frozen = self.writes[-4][0]
        self.last = last
        noise = list(run.noise_milli)
        if noise_milli is not None:
            noise[GROUP] = noise_milli
        self.run = dataclasses.replace(run, writes=[[], [], self.writes, []], last_frame=last, noise_milli=tuple(noise))
        self.released = exact.edge_after(GROUP, exact.POR_RELEASE)
        self.frames = self.timing.frames

        case = generate.CASES[run.case]
        self.leads = generate.lead_bits(case.skews[GROUP])
        per_track = np.array([fmt.interleave(self.written[GROUP][k]) for k in range(self.frames)])
        self.streams = [fmt.track_stream(per_track[:, t], self.leads[t]) for t in range(2)]
        marks = [[self.timing.mark_start(GROUP, t, k) for k in range(self.frames)] for t in range(2)]
        self.marks = marks
        self.samples_per_bit = [(m[self.frames - 3] - m[2]) / ((self.frames - 5) * fmt.FRAME_BITS) for m in marks]

    def mark_frame(self, track, index):
        return next((k for k in range(self.frames) if self.marks[track][k] >= index), -1)

    def frame_at(self, track, index):
        return max((k for k in range(self.frames) if self.marks[track][k] <= index), default=-1)

    def nth_mark_frame(self, index, nth):
        return self.timing.nth_mark_frame(GROUP, index, nth)

    def tape_bit(self, track, index):
        return self.leads[track] + (index - self.marks[track][0]) / self.samples_per_bit[track]


class Model:
    """The group's model from power-on, stepped as exact.simulate steps it for this run."""

    def __init__(self, tape):
        self.tape = tape
        self.group = pair_model.Group()
        self.index = tape.released
        self.stop = None
        self.flag = 1
        self.gain = 16
        self.pending = {}

    def post(self, writes):
        for edge, name, value in writes:
            if edge < self.index:
                raise Failure(f"a write at sample {edge} lies behind the model at {self.index}")
            self.pending.setdefault(edge, []).append((name, value))

    def advance(self, end):
        tape = self.tape
        for index in range(self.index, end):
            if index == tape.stop.fall + 1:
                self.stop, self.flag = tape.stop, 0
                self.group.config.update(save_slot=tape.stop.save_slot, restore_slot=tape.stop.restore_slot)
                self.group.config.update(tape.stop.settings)
            if self.stop is not None:
                if self.stop.fall + exact.STOP_EDGES < index < self.stop.restart:
                    continue
                if index == self.stop.restart + 1:
                    self.gain = self.stop.gain
                if index == self.stop.restart + exact.FLAG_DELAY:
                    self.flag, self.stop = 1, None
            taken = self.pending.pop(index, [])
            request = any(name == "command" for name, _ in taken)
            landing = [(name, value) for name, value in taken if name != "command"]
            word = exact.front_end(tape.words, tape.run, GROUP, index - 1, self.gain, (-1, -1))
            self.group.edge(index, self.flag, word, request, landing)
        self.index = max(self.index, end)

    def buffer_words(self):
        words = [[], []]
        ready = [[], []]
        starts = [[], []]
        for first, pair, last in self.group.segments:
            for t, entries in enumerate(pair.words(last - first)):
                starts[t].append(len(words[t]))
                for value, mark, edge in entries:
                    words[t].append((value, mark))
                    ready[t].append(first + edge + exact.READ_LATENCY)
        return words, ready, starts


class WatchedSync(top_model.SyncTrack):
    created = []

    def __init__(self, *args):
        super().__init__(*args)
        self.track = len(WatchedSync.created) % 2
        self.events = []
        WatchedSync.created.append(self)

    def combine(self, cycle):
        self.cycle = cycle
        super().combine(cycle)

    def clock(self, start, drop, abandon):
        state, check_due, check_pass, hit = self.state, self.check_due, self.check_pass, self.search_hit
        super().clock(start, drop, abandon)
        consumed = 31 * self.next_word - self.remaining
        if hit:
            self.events.append((self.cycle, "found", consumed))
        elif check_due:
            self.events.append((self.cycle, "checked" if check_pass else "check failed", consumed))
        elif state == top_model.HOLD and drop:
            self.events.append((self.cycle, "dropped", consumed))
        elif state == top_model.FRAME and self.state == top_model.SEARCH:
            self.events.append((self.cycle, "lost", consumed))


def watched_pairs(words, ready):
    WatchedSync.created = []
    plain = top_model.SyncTrack
    top_model.SyncTrack = WatchedSync
    try:
        pairs = top_model.group_pairs(words, ready)
    finally:
        top_model.SyncTrack = plain
    return pairs, [track.events for track in WatchedSync.created[-2:]]


def alignment(tape, track, bits, edges):
    """Offset from each detected bit to the written bit, per stride, and the slips between them."""
    offsets = []
    for i in range(0, len(bits) - ALIGN_BITS, ALIGN_STRIDE):
        estimate = int(tape.tape_bit(track, edges[i])) - DETECT_LAG - ALIGN_REACH
        if estimate < 0 or estimate + 2 * ALIGN_REACH + ALIGN_BITS > len(tape.streams[track]):
            continue
        window = np.lib.stride_tricks.sliding_window_view(
            tape.streams[track][estimate:estimate + 2 * ALIGN_REACH + ALIGN_BITS], ALIGN_BITS)
        distance = np.count_nonzero(window != bits[i:i + ALIGN_BITS], axis=1)
        best = int(np.argmin(distance))
        if distance[best] <= ALIGN_LIMIT:
            offsets.append((i, int(edges[i]), estimate + best - i))
    if len(offsets) < len(bits) // (2 * ALIGN_STRIDE):
        raise Failure(f"track {track}: only {len(offsets)} of the detected bits align with the written stream")
    slips = [(b, a) for a, b in zip(offsets, offsets[1:]) if a[2] != b[2]]
    return offsets, slips


def offset_at(offsets, bit):
    earlier = [entry for entry in offsets if entry[0] <= bit]
    return (earlier[-1] if earlier else offsets[0])[2]


def follow(model, tape, landing):
    """The reset onto the initial values that lands at sample landing, from the model's state."""
    result = dict(landing=landing)
    first, pair, last = model.group.segments[-1]
    if first <= landing:
        raise Failure(f"no restart after the reset at sample {landing}")
    result["restart"] = first
    words, ready, starts = model.buffer_words()
    pairs, events = watched_pairs(words, ready)

    tracks = []
    for t in range(2):
        bits = np.array(pair.bits[t], dtype=np.uint8)
        edges = np.array(pair.bit_edges[t]) + first
        offsets, slips = alignment(tape, t, bits, edges)
        tracking = pair.tracking_edges[t] + first if pair.tracking_edges[t] is not None else None
        base = 31 * starts[t][-1]
        found = []
        for cycle, kind, consumed in events[t]:
            if cycle < first:
                continue
            bit = consumed - base
            written = bit + offset_at(offsets, bit)
            frame = int(round((written - 31 - tape.leads[t]) / fmt.FRAME_BITS))
            found.append((cycle, kind, frame))
        next_frame = tape.mark_frame(t, landing)
        tracks.append(dict(
            next_frame=next_frame, inside=tape.frame_at(t, landing),
            to_mark=tape.marks[t][next_frame] - landing if next_frame >= 0 else None,
            first_bit=offsets[0][2], landing_bit=tape.tape_bit(t, landing),
            mark_bit=tape.leads[t] + next_frame * fmt.FRAME_BITS,
            tracking=int(tracking) if tracking is not None else None,
            slips=[(previous[1], entry[1], entry[2] - previous[2]) for entry, previous in slips],
            final_step=pair.tracks[t].step_register / (1 << 24),
            events=found))
    result["tracks"] = tracks

    delivered = []
    for cycle, pair_words in pairs:
        if cycle < landing:
            continue
        distance = [exact.bit_count(pair_words ^ tape.written[GROUP][k]) for k in range(tape.frames)]
        frame = int(np.argmin(distance))
        delivered.append((frame, distance[frame], cycle))
    result["delivered"] = delivered

    horizon = tape.nth_mark_frame(landing, HORIZON_MARKS)
    if horizon < 0:
        raise Failure(f"the case ends before mark {HORIZON_MARKS} after sample {landing}")
    result["horizon"] = horizon
    frames = {frame: bits for frame, bits, _ in delivered}
    result["marks"] = [tape.nth_mark_frame(landing, n) for n in range(1, HORIZON_MARKS + 1)]
    result["needed"] = None
    result["clean"] = None
    for n in range(HORIZON_MARKS, 0, -1):
        start = tape.nth_mark_frame(landing, n)
        span = range(start, horizon + 1)
        if all(k in frames for k in span):
            result["needed"] = n
        if all(k in frames and frames[k] <= CORRUPT_BITS for k in span):
            result["clean"] = n
    return result


def plan_pairs(tape):
    if not tape.plan_path.exists():
        raise Failure(f"no plan of {RUN} at {tape.period} ps: {tape.plan_path}")
    values = [int(v, 16) for v in tape.plan_path.read_text().split()]
    if values[0] != len(values) or values[-1] != len(values):
        raise Failure(f"{tape.plan_path.name}: word count {values[0]} and {values[-1]} for {len(values)} words")
    position = 1
    for group in range(exact.GROUPS):
        count = values[position]
        count = 0 if count == exact.MASK else count
        start = position + GROUP_HEADER
        pairs = [(values[p], values[p + 1:p + PAIR_LINES]) for p in range(start, start + count * PAIR_LINES, PAIR_LINES)]
        if group == GROUP:
            return pairs
        position = start + count * PAIR_LINES
    raise Failure(f"{tape.plan_path.name} holds no group {GROUP}")


def planned_case(period):
    tape = Tape(period)
    model = Model(tape)
    model.post(tape.writes)
    model.advance(tape.samples)

    words, ready, _ = model.buffer_words()
    computed = []
    for _, pair_words in top_model.group_pairs(words, ready):
        distance = [exact.bit_count(pair_words ^ tape.written[GROUP][k]) for k in range(tape.frames)]
        frame = int(np.argmin(distance))
        if frame > tape.last:
            break
        computed.append((frame, [int(w) for w in pair_words]))
    planned = plan_pairs(tape)
    if [f for f, _ in computed] != [f for f, _ in planned] or any(a[1] != b[1] for a, b in zip(computed, planned)):
        raise Failure(f"{period} ps: the trace gives frame pairs {[f for f, _ in computed]}, the plan "
                      f"{tape.plan_path.name} {[f for f, _ in planned]} or other words")

    result = follow(model, tape, tape.landing)
    result["planned"] = [f for f, _ in planned]
    return tape, result


def print_case(tape, result):
    if "planned" in result:
        print(f"{RUN} at {tape.period} ps, group {GROUP}: frame pairs {result['planned']} as the plan "
              f"{tape.plan_path.name} gives them")
    else:
        print(f"{RUN} at {tape.period} ps, group {GROUP}, the same reset moved by {result['landing'] - tape.landing} "
              f"samples")
    print(f"  reset onto the initial values taken at sample {result['landing']}, first gated edge at "
          f"{result['restart']}, frozen reset at {tape.frozen}")
    for t, track in enumerate(result["tracks"]):
        name = "AB"[t]
        print(f"  track {name}: lands in frame {track['inside']}, {track['to_mark']} samples "
              f"({track['mark_bit'] - track['landing_bit']:.0f} bits) before its mark {track['next_frame']}; "
              f"first detected bit is written bit {track['first_bit']}, "
              f"{track['mark_bit'] - track['first_bit']} bits before that mark")
        slips = ", ".join(f"{amount:+d} bit between samples {before} and {after}"
                          for before, after, amount in track["slips"]) or "none"
        print(f"    tracking from sample {track['tracking']}, slips {slips}, step {track['final_step']:.5f} "
              f"bit per sample at the end")
        for cycle, kind, frame in track["events"][:8]:
            print(f"    cycle {cycle}: mark of frame {frame} {kind}")
    delivered = ", ".join(f"{frame} ({bits} bit errors, cycle {cycle})" for frame, bits, cycle in result["delivered"])
    print(f"  delivered after the reset: {delivered}")
    required = result["marks"][1]
    lost = [k for k in range(required, result["horizon"] + 1) if k not in [frame for frame, _, _ in result["delivered"]]]
    print(f"  marks 1 to {HORIZON_MARKS} after the reset open frame pairs {result['marks']}; the rule requires "
          f"every pair from {required}, lost {lost or 'none'}")
    print(f"  every pair delivered from mark {result['needed']}, every pair within {CORRUPT_BITS} bit errors "
          f"from mark {result['clean']}")


def sweep_part(period, noise_milli, landings):
    tape = Tape(period, noise_milli)
    defaults = tape.writes[-3:]
    base = Model(tape)
    base.post(tape.writes[:-3])
    rows = []
    for landing in landings:
        moved = [(edge + landing - tape.landing, name, value) for edge, name, value in defaults]
        if moved[0][0] <= tape.frozen + SETTLE_MARGIN:
            raise Failure(f"a reset at sample {landing} comes within {SETTLE_MARGIN} samples of the frozen reset")
        base.advance(moved[0][0])
        model = copy.deepcopy(base)
        model.post(moved)
        horizon = tape.nth_mark_frame(landing, HORIZON_MARKS)
        if horizon < 0:
            raise Failure(f"the case ends before mark {HORIZON_MARKS} after sample {landing}")
        model.advance(min(tape.samples, tape.timing.frame_end(GROUP, horizon) + SETTLE_MARGIN))
        rows.append(follow(model, tape, landing))
    return rows


def summarize_sweep(period, rows):
    print(f"sweep at {period} ps: {len(rows)} landings of the reset onto the initial values, "
          f"{rows[0]['landing']} to {rows[-1]['landing']}")
    print("  landing  to mark A  to mark B  first found A/B  slips A/B   delivered (bit errors)         needed clean")
    for row in rows:
        tracks = row["tracks"]
        found = "/".join(str(next((f for _, kind, f in t["events"] if kind == "found"), "-")) for t in tracks)
        slips = "/".join(str(len(t["slips"])) for t in tracks)
        delivered = " ".join(f"{f}({b})" for f, b, _ in row["delivered"] if f <= row["horizon"])
        print(f"  {row['landing']:7d}  {tracks[0]['to_mark']:8d}  {tracks[1]['to_mark']:8d}  {found:>15s}  "
              f"{slips:>9s}   {delivered:30s} {row['needed']!s:>6s} {row['clean']!s:>5s}")
    needed = [row["needed"] for row in rows]
    clean = [row["clean"] for row in rows]
    if None in needed:
        worst = f"beyond mark {HORIZON_MARKS}"
    else:
        worst = f"mark {max(needed)}"
    tracking = [track["tracking"] - row["landing"] for row in rows for track in row["tracks"]
                if track["tracking"] is not None]
    untracked = sum(track["tracking"] is None for row in rows for track in row["tracks"])
    slips = [(after - row["landing"], row["landing"], "AB"[t]) for row in rows
             for t, track in enumerate(row["tracks"]) for _, after, _ in track["slips"]]
    span = f"{min(tracking)} to {max(tracking)}" if tracking else "never"
    print(f"  tracking {span} samples after the reset{f' ({untracked} tracks never)' if untracked else ''}; slips at "
          f"{len(set((landing, name) for _, landing, name in slips))} of {2 * len(rows)} track restarts, "
          f"the latest seen {max(slips)[0] if slips else '-'} samples after the reset")
    second = [row["landing"] for row in rows if row["needed"] is None or row["needed"] > 2]
    print(f"  worst case: every frame pair from {worst} after the reset; within {CORRUPT_BITS} bit errors from mark "
          f"{max(c for c in clean if c is not None) if None not in clean else 'beyond ' + str(HORIZON_MARKS)}")
    print(f"  {len(second)} of {len(rows)} landings lose a frame pair from the second mark on")
    for t in range(2):
        lost = [row["tracks"][t]["to_mark"] for row in rows if row["needed"] is None or row["needed"] > 2]
        if lost:
            print(f"    track {'AB'[t]}'s next mark follows those landings by {min(lost)} to {max(lost)} samples")


def main():
    parser = argparse.ArgumentParser(description=f"traces the soft reset onto the initial values of {RUN}")
    parser.add_argument("--period", type=int, action="append", help="core clock period in ps (a plan must exist)")
    parser.add_argument("--step", type=int, default=32, help="samples between the landings of the sweep, 0 for none")
    parser.add_argument("--span", type=int, default=2188, help="samples that the sweep covers")
    parser.add_argument("--noise", type=int, help="added noise of the group in the sweep, thousandths of an LSB")
    parser.add_argument("--landing", type=int, action="append", default=[],
                        help="sample at which the reset lands, traced like the planned one")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    periods = args.period or list(exact.PERIODS)
    if args.step < 0 or args.span <= 0 or args.jobs < 1:
        raise Failure("--step must not be negative, --span and --jobs must be positive")

    for period in periods:
        if period not in exact.PERIODS:
            raise Failure(f"no plan of {RUN} at {period} ps: the model plans {exact.PERIODS}")
        tape, result = planned_case(period)
        print_case(tape, result)
        for landing in args.landing:
            print_case(tape, sweep_part(period, args.noise, [landing])[0])
    if args.step == 0:
        return 0

    anchor = min(Tape(period).landing for period in periods) - args.span // 2
    landings = list(range(anchor, anchor + args.span, args.step))
    parts = [landings[i::args.jobs] for i in range(args.jobs)]
    results = {}
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        futures = [(period, pool.submit(sweep_part, period, args.noise, part))
                   for period in periods for part in parts if part]
        for period, future in futures:
            results.setdefault(period, []).extend(future.result())
    noise = exact.RUNS[RUN].noise_milli[GROUP] if args.noise is None else args.noise
    print(f"sweep with {noise / 1000:.1f} LSB of added noise in group {GROUP}")
    for period in periods:
        summarize_sweep(period, sorted(results[period], key=lambda row: row["landing"]))

    outcomes = {}
    for period in periods:
        for row in results[period]:
            outcomes.setdefault(row["landing"], set()).add((row["needed"], row["clean"]))
    split = sorted(landing for landing, seen in outcomes.items() if len(seen) > 1)
    if len(periods) > 1:
        print(f"landings whose outcome differs between the periods: {split or 'none'}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, ValueError) as error:
        print(f"reset_trace: {error}", file=sys.stderr)
        sys.exit(1)
