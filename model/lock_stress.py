#!/usr/bin/env python3
import argparse
import sys
import time
from concurrent.futures import ProcessPoolExecutor

import numpy as np

import pair_model
import channel  # on the path that pair_model sets
import tape_format as fmt
from make_vectors import LOAD_CYCLE, initial_words
from track_model import ACQUIRE_BITS, LOCK_BLOCK
from track_performance import ALIGN_BITS, DETECT_LAG, PLACE_LAG

NOMINAL_RATE = 0.98
CROSSTALK = 0.10
NOISE = (0.1, 0.6)

# every bit from two frames after the restart must be right, and each restart runs for four frames at
# the lowest rate, so that the frame pair that the third mark opens ends within it
ASSURED_BITS = 2 * fmt.FRAME_BITS
RESTART_CYCLES = 8900

# the restarts of one tape lie within its first frame and read the same samples
RESTARTS_PER_TAPE = 10
SPREAD_CYCLES = int(fmt.FRAME_BITS / NOMINAL_RATE)
TAPE_CYCLES = SPREAD_CYCLES + RESTART_CYCLES
LEAD_BITS = 64

# rate offsets of the even tapes in turn, the odd tapes drawing theirs up to the limit
OFFSETS = (0.0, -0.001, 0.001, -0.002, 0.002, -0.003, 0.003, -0.0045, 0.0045)
OFFSET_LIMIT = 0.005

# the step may lie this far off the tape's rate at a block end in tracking from the given block after
# entry on, because a loop locked over its entry block can enter up to about 0.075% off (the drift limit
# lets the proportional path carry that much) and came within 0.03% in at most 4 blocks
STEP_TOLERANCE = 0.0003
SETTLE_BLOCKS = 6

# restarts that failed on release 1.4 (seed, bit rate, noise and the restart's sample on the tape), each
# entering tracking 0.1% to 0.6% off the tape's rate and holding its step beyond the tolerance after the
# settling blocks
FOUND = [
    (1138357243, 0.981976, 0.405, 448),
    (1711316006, 0.977345, 0.182, 1915),
    (1741070419, 0.977943, 0.437, 2138),
    (1701676804, 0.984656, 0.228, 1354),
    (1678530196, 0.983489, 0.441, 54),
    (1166152185, 0.975979, 0.276, 1279),
    (494599334, 0.984700, 0.465, 1170),
    (839956506, 0.975352, 0.395, 1048),
]


def tape(seed, rate, noise):
    rng = np.random.default_rng(seed)
    parameters = channel.group_parameters(rng, noise, CROSSTALK)
    parameters["rate"] = rate
    bits = rng.integers(0, 2, (5, int(TAPE_CYCLES * rate) + 2 * LEAD_BITS))
    phase = rng.uniform(0.0, 1.0)
    positions = sorted(set(int(p) for p in rng.integers(0, SPREAD_CYCLES, RESTARTS_PER_TAPE)))
    stream = channel.samples(parameters, bits, LEAD_BITS, phase, TAPE_CYCLES, rng)
    return dict(stream=stream, written=bits[2], origin=LEAD_BITS + phase, positions=positions)


# the lock detector's vote, for the report only
def vote(y):
    remainder = y & 15
    distance = min(remainder, 16 - remainder)
    return int(distance <= 2) - int(distance >= 6)


def restart(run, position, rate):
    track = pair_model.ExactTrack()
    words = initial_words(track.n)
    centre = (track.n - 1) // 2
    end = position + RESTART_CYCLES
    own, low, high = (run["stream"][row, position:end].tolist() for row in (2, 1, 3))
    start = run["origin"] + position * rate

    placed, decided, blocks = [], [], []
    for cycle in range(RESTART_CYCLES):
        load = None
        if LOAD_CYCLE <= cycle < LOAD_CYCLE + 3:
            load = (cycle - LOAD_CYCLE, words[cycle - LOAD_CYCLE])

        # a block's score and drift are taken before the edge that closes it
        count = track.acquire_count
        closing = track.y_valid and count >= ACQUIRE_BITS - LOCK_BLOCK and count % LOCK_BLOCK == LOCK_BLOCK - 1
        if closing:
            score = track.score + vote(track.y)
            drift = track.drift + track.error_before
            before = track.tracking

        track.step(own[cycle], low[cycle], high[cycle], load)
        if track.strobe:
            placed.append(start + rate * (cycle + 1 - PLACE_LAG - centre + (track.mu + 64) / 128))
        if track.bit_valid:
            decided.append(track.bit_value)
        if closing:
            training = bool(track.tracking and not track.lms_freeze)
            blocks.append((len(placed), score, drift, before, training, track.step_register))

    return judge(np.array(placed), np.array(decided), blocks, run["written"], int(np.ceil(start)), rate)


def judge(placed, decided, blocks, written, first_bit, rate):
    # the offset of the last bits aligns the whole restart, so a slip makes every bit on its other
    # side wrong
    nearest = np.rint(placed).astype(int)
    offset = nearest[:len(decided)] - np.arange(len(decided))
    values, votes = np.unique(offset[-ALIGN_BITS:], return_counts=True)
    shift = int(values[np.argmax(votes)]) - DETECT_LAG
    index = np.arange(len(decided)) + shift
    compared = (np.arange(len(decided)) >= DETECT_LAG) & (index >= first_bit) & (index < len(written))
    wrong = index[compared][decided[compared] != written[index[compared]]] - first_bit
    early = wrong[wrong < ASSURED_BITS]
    wrong = wrong[wrong >= ASSURED_BITS]
    checked = index[compared] - first_bit
    last_bit = int(checked[-1]) if len(checked) and checked[-1] >= ASSURED_BITS else None

    # tracking entries and step errors
    entries, off_rate = [], []
    previous_drift = None
    since = 0
    for strobes, score, drift, before, training, step in blocks:
        error = step / (1 << 24) / rate - 1
        if training and not before:
            entries.append(dict(bit=strobes, score=score, drift=drift, before=previous_drift, step=step >> 8,
                                error=error))
            since = 0
        if training:
            if since >= SETTLE_BLOCKS and abs(error) > STEP_TOLERANCE:
                off_rate.append((strobes, error))
            since += 1
        previous_drift = drift
    return dict(wrong=wrong, early=int(early[-1]) if len(early) else None, last_bit=last_bit, entries=entries,
                off_rate=off_rate, failed=len(wrong) > 0 or len(off_rate) > 0 or last_bit is None)


def check_tape(seed, rate, noise, positions=None):
    run = tape(seed, rate, noise)
    results = []
    for position in positions if positions is not None else run["positions"]:
        result = restart(run, position, rate)
        result.update(seed=seed, rate=rate, noise=noise, position=position)
        results.append(result)
    return results


def tapes(seed, restarts):
    rng = np.random.default_rng(seed)
    listed = []
    for index in range(-(-restarts // RESTARTS_PER_TAPE)):
        offset = OFFSETS[index // 2 % len(OFFSETS)] if index % 2 == 0 else rng.uniform(-OFFSET_LIMIT, OFFSET_LIMIT)
        listed.append((int(rng.integers(1, 1 << 31)), round(NOMINAL_RATE * (1 + offset), 6),
                       round(float(rng.uniform(*NOISE)), 3), None))
    return listed


def describe(result):
    text = f"FAIL seed {result['seed']} rate {result['rate']:.6f} noise {result['noise']:.3f} " \
           f"position {result['position']}:"
    if result["last_bit"] is None:
        text += f" no bit decided from bit {ASSURED_BITS}"
    elif len(result["wrong"]):
        text += f" first wrong bit {result['wrong'][0]} ({len(result['wrong'])} wrong to bit {result['last_bit']})"
    else:
        text += f" no wrong bit from bit {ASSURED_BITS} to {result['last_bit']}"
    if result["early"] is not None:
        text += f", wrong bits up to bit {result['early']}"
    for entry in result["entries"]:
        text += f", tracking from bit {entry['bit']} on score {entry['score']} drift {entry['drift']} " \
                f"(block before {entry['before']}) step {entry['step']:04X} ({100 * entry['error']:+.3f}%)"
    if not result["entries"]:
        text += ", never tracking"
    if result["off_rate"]:
        strobes, error = max(result["off_rate"], key=lambda item: abs(item[1]))
        text += f", step off rate in {len(result['off_rate'])} blocks in tracking, {100 * error:+.3f}% at bit {strobes}"
    return text


def main():
    parser = argparse.ArgumentParser(description="restarts of one track onto the initial values at random places "
                                                 "in random data, on the bit-exact model")
    parser.add_argument("--restarts", type=int, default=3000, help="random restarts after the listed ones")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random tapes")
    parser.add_argument("--case", nargs=4, type=float, action="append", default=[],
                        metavar=("SEED", "RATE", "NOISE", "POSITION"),
                        help="a restart to run instead of the listed and random ones, repeatable")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    if args.jobs < 1 or args.restarts < 0:
        raise ValueError("--jobs must be positive and --restarts not negative")

    cases = [(int(s), r, n, [int(p)]) for s, r, n, p in args.case]
    if any(not 0 <= positions[0] < SPREAD_CYCLES for *_, positions in cases):
        raise ValueError(f"a restart's position must lie within 0 to {SPREAD_CYCLES - 1}")
    if not cases:
        cases = [(s, r, n, [p]) for s, r, n, p in FOUND] + tapes(args.seed, args.restarts)
    start = time.time()
    count = failed = 0
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        for results in pool.map(check_tape, *zip(*cases)):
            for result in results:
                count += 1
                if result["failed"]:
                    failed += 1
                    print(describe(result), flush=True)
    print(f"lock_stress: {count - failed} of {count} restarts pass ({time.time() - start:.0f} s)")
    passed = failed == 0 and count > 0
    print("PASS lock_stress" if passed else "FAIL lock_stress")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"lock_stress: {error!r}", file=sys.stderr, flush=True)
        print("FAIL lock_stress")
        sys.exit(1)
