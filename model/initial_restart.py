#!/usr/bin/env python3
import argparse
import sys
import time
from concurrent.futures import ProcessPoolExecutor

import numpy as np

import exact
import generate
import pair_model
import channel  # on the path that pair_model sets
import tape_format as fmt
import top_model

GROUP = 1
NOMINAL_RATE = 0.98
FRAME_SAMPLES = fmt.FRAME_BITS / NOMINAL_RATE

# the first reset follows power-on by this many frames, and each reset the last by a random gap, so
# that at least one frame pair from the third mark completes before the next
FIRST_RESET_FRAMES = 3.0
GAP_FRAMES = (4.4, 5.4)
TAIL_FRAMES = 4.6

# a frame pair counts as complete before a reset when both payloads end this many samples ahead of it,
# which covers the detector's lag and the last partial word
COMPLETE_MARGIN = 120

# bit errors above which a delivered frame pair is placed by its time instead of its data (a random
# pair differs from every frame in about 2,048 of 4,096 bits)
GARBLED_BITS = 400


class Failure(Exception):
    pass


def mark_sample(bit, phase, rate):
    return int(np.ceil((bit - phase) / rate))


def group_samples(parameters, streams, phase, count, drawn, rng):
    """channel.samples for the group's lanes and their outer neighbors, over the first count of drawn
    samples. The noise is drawn for all of them, so a shorter run reads the same samples."""
    rows = [2.0 * streams[t][:int(count * parameters["rate"]) + 200] - 1.0 for t in range(2 * GROUP - 2, 2 * GROUP + 4)]
    times = phase + np.arange(count) * parameters["rate"]
    clean = np.array([channel.readback(levels, times, parameters["isi"]) for levels in rows])
    mixed = clean.copy()
    for i in range(len(rows)):
        if i > 0:
            mixed[i] += parameters["crosstalk"][i, 0] * clean[i - 1]
        if i < len(rows) - 1:
            mixed[i] += parameters["crosstalk"][i, 1] * clean[i + 1]
    noise = rng.normal(0, parameters["noise"], (len(rows), drawn))[:, :count]
    lanes = np.clip(np.round(parameters["amplitude"] * mixed + noise), -32, 31).astype(np.int64)[1:5]
    return sum((lanes[lane] & 0x3F) << (6 * lane) for lane in range(4))


def tape(seed, rate, noise, resets, listed=()):
    """Streams, samples and reset positions of one run, with group GROUP at the given bit rate. Listed
    positions replace the random ones and leave the tape as it is while they end within it."""
    rng = np.random.RandomState(seed)
    positions = []
    position = (FIRST_RESET_FRAMES + rng.uniform(0.0, 1.0)) * FRAME_SAMPLES
    for _ in range(resets):
        positions.append(int(position))
        position += rng.uniform(*GAP_FRAMES) * FRAME_SAMPLES
    count = max(positions + list(listed)) + int(TAIL_FRAMES * FRAME_SAMPLES)
    if listed:
        positions = sorted(listed)
    skew = int(rng.randint(-150, 151))
    case = generate.Case(seed=seed, samples=count, skews=(0, skew, 0, 0), ratios=(rate,) * generate.GROUPS)
    frames = generate.frame_count(case)
    codewords = [[generate.random_codeword(rng, g, k) for k in range(frames)] for g in range(generate.GROUPS)]
    streams = generate.build_streams(case, codewords)
    while True:
        redo = generate.false_marks(case, streams)
        if not redo:
            break
        for group, frame in sorted(redo):
            codewords[group][frame] = generate.random_codeword(rng, group, frame)
        streams = generate.build_streams(case, codewords)

    # the channel of the track's performance figures: amplitude, crosstalk and residual ISI drawn per run
    parameters = channel.group_parameters(rng, noise, 0.10)
    parameters.update(rate=rate, crosstalk=rng.uniform(0.0, 0.10, size=(6, 2)))
    phase = rng.uniform(0.0, 1.0)
    used = max(listed) + int(TAIL_FRAMES * FRAME_SAMPLES) if listed else count
    words = group_samples(parameters, streams, phase, used, count, rng)

    leads_bits = generate.lead_bits(skew)
    marks = [[mark_sample(leads_bits[t] + k * fmt.FRAME_BITS, phase, rate)
              for k in range(frames + 1)] for t in range(2)]
    return dict(words=words, codewords=np.array(codewords[GROUP]), marks=marks, resets=positions,
                count=used, skew=skew, amplitude=parameters["amplitude"])


def detect(run):
    """The partition model over the run, with a soft reset requested at each planned sample."""
    group = pair_model.Group()
    requests = set(run["resets"])
    taken = []
    in_reset = False
    for index in range(run["count"]):
        group.edge(index, 1, int(run["words"][index]), index in requests)
        if group.group_reset and not in_reset and index > 16:
            taken.append(index)
        in_reset = group.group_reset
    if len(taken) != len(requests):
        raise Failure(f"{len(requests)} soft resets requested, {len(taken)} taken")
    if min(b - a for a, b in zip(taken, taken[1:] + [run["count"]])) < GAP_FRAMES[0] * FRAME_SAMPLES - 50:
        raise Failure(f"soft resets at {taken} leave less than {GAP_FRAMES[0]} frames after one of them")

    words = [[], []]
    ready = [[], []]
    for first, pair, last in group.segments:
        for t, entries in enumerate(pair.words(last - first)):
            for value, mark, edge in entries:
                words[t].append((value, mark))
                ready[t].append(first + edge + exact.READ_LATENCY)
    centre = (pair_model.OWN_TAPS - 1) // 2
    state = [(track.coefficient_register[centre] >> 9 & 0xFFFF, track.step_register >> 8)
             for track in group.segments[-1][1].tracks]
    return taken, words, ready, state


def delivered_frames(run, words, ready):
    """The delivered frame pairs by frame, each with its fewest bit errors and its core cycle. A pair
    that matches no written frame closely, as one from before the loop has locked can, is taken as the
    frame that ended last before it, so that it cannot stand in for a frame delivered elsewhere."""
    written = run["codewords"]
    ends = [max(run["marks"][t][k + 1] for t in range(2)) for k in range(len(run["marks"][0]) - 1)]
    frames = {}
    for cycle, pair_words in top_model.group_pairs(words, ready):
        difference = np.bitwise_xor(written, np.asarray(pair_words, dtype=np.uint32)[None, :])
        errors = np.unpackbits(difference.view(np.uint8), axis=1).sum(axis=1)
        frame = int(np.argmin(errors))
        if errors[frame] > GARBLED_BITS:
            frame = max([k for k, end in enumerate(ends) if end <= cycle] or [0])
        if frame not in frames or errors[frame] < frames[frame][0]:
            frames[frame] = (int(errors[frame]), cycle)
    return frames


def check_run(seed, rate, noise, resets, listed=()):
    start = time.time()
    run = tape(seed, rate, noise, resets, listed)
    taken, words, ready, state = detect(run)
    frames = delivered_frames(run, words, ready)
    marks = run["marks"]

    # marks are counted on the track that is behind on the tape, or on both when neither is
    behind = [t for t in range(2) if run["skew"] == 0 or (run["skew"] > 0) == (t == 1)]
    failures = []
    ends = taken[1:] + [run["count"]]
    for reset, end in zip(taken, ends):
        third = max(next(k for k, m in enumerate(marks[t]) if m >= reset) + 2 for t in behind)
        last = max(k for k in range(len(marks[0]) - 1)
                   if max(marks[t][k + 1] for t in range(2)) + COMPLETE_MARGIN <= end)
        if last < third:
            raise Failure(f"seed {seed}: no frame pair from the third mark completes between the resets at "
                          f"samples {reset} and {end}")
        lost = [k for k in range(third, last + 1) if k not in frames]
        wrong = [k for k in range(third, last + 1) if k in frames and frames[k][0] != 0]
        if lost or wrong:
            failures.append(f"reset at sample {reset}: frame pairs {third} to {last} required, lost {lost or 'none'}, "
                            f"with bit errors {wrong or 'none'}")
    return dict(seed=seed, rate=rate, noise=noise, resets=len(taken), failures=failures, state=state,
                skew=run["skew"], seconds=time.time() - start)


# runs that lost frame pairs from the third mark: seed, bit rate, noise, the resets of the tape and the
# positions of the resets that lost them; release 1.2 lost the first four, release 1.3 the last two,
# on a track that entered tracking on a block that scored while the loop still pulled in
FOUND = [
    (1081, 0.97559, 0.2, 17, (28659,)),
    (1090, 0.97559, 0.1, 17, (48485,)),
    (2008, 0.9751, 0.4, 17, (37213,)),
    (2016, 0.9849, 0.2, 17, (64006,)),
    (17018992, 0.97559, 0.146, 6, (41060,)),
    (428789704, 0.9751, 0.347, 6, (63550,)),
]

# 0.98 and 0.1% to 0.45% either side, each rate in turn
RATES = tuple(0.98 * (1 + offset) for offset in (0, -0.001, 0.001, -0.002, 0.002, -0.003, 0.003, -0.0045, 0.0045))


def cases(extra, resets):
    listed = list(FOUND)
    rng = np.random.RandomState(20261)
    for index in range(extra):
        listed.append((int(rng.randint(1, 1 << 30)), float(RATES[index % len(RATES)]),
                       float(rng.uniform(0.1, 0.6)), resets, ()))
    return listed


def main():
    parser = argparse.ArgumentParser(description="soft resets onto the initial values at random positions")
    parser.add_argument("--random", type=int, default=54, help="random runs besides the listed ones, in turn at each rate")
    parser.add_argument("--resets", type=int, default=6, help="soft resets per random run")
    parser.add_argument("--run", nargs=3, type=float, action="append", default=[], metavar=("SEED", "RATE", "NOISE"),
                        help="one run instead of the listed ones")
    parser.add_argument("--at", type=int, nargs="+", default=[], metavar="SAMPLE",
                        help="reset positions for the runs given with --run, on the tape of --resets random ones")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    if args.jobs < 1 or args.resets < 1 or args.random < 0:
        raise Failure("--jobs and --resets must be positive, --random not negative")

    listed = [(int(s), r, n, args.resets, tuple(args.at)) for s, r, n in args.run] or cases(args.random, args.resets)
    start = time.time()
    failed = 0
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        for result in pool.map(check_run, *zip(*listed)):
            centre = "/".join(f"{c:04x}" for c, _ in result["state"])
            step = "/".join(f"{s:04x}" for _, s in result["state"])
            verdict = "FAIL" if result["failures"] else "PASS"
            print(f"{verdict} seed {result['seed']} rate {result['rate']:.6f} noise {result['noise']:.2f} "
                  f"skew {result['skew']}: {result['resets']} resets, centre taps {centre}, steps {step} at the end "
                  f"({result['seconds']:.0f} s)")
            for line in result["failures"]:
                print(f"  {line}")
            failed += bool(result["failures"])
    print(f"initial_restart: {len(listed) - failed} of {len(listed)} runs pass ({time.time() - start:.0f} s)")
    print("PASS initial_restart" if failed == 0 else "FAIL initial_restart")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"initial_restart: {error}", file=sys.stderr, flush=True)
        print("FAIL initial_restart")
        sys.exit(1)
