#!/usr/bin/env python3
import argparse
import collections
import hashlib
import sys
import time
from concurrent.futures import ProcessPoolExecutor

import numpy as np

import pair_model
import channel  # on the path that pair_model sets
import track_model
from make_vectors import LOAD_CYCLE, RESTART_GAP_BITS, initial_words, words_of

CROSSTALK = 0.10
TIMING_NOISE = 0.5
ERROR_NOISE = (0.5, 2.0)
POWERUP_FROM_BIT = 544

# a placed bit is on time when the interpolator's position lies within WINDOW bit of the nearest bit
# instant of the channel, and the timing counts as settled from the cycle that places the first of the
# bits that are on time to the end of the segment
WINDOW = 0.1

# the mu used in cycle t places its bit at the fraction mu from the own sample presented in cycle
# t - 9 - C toward the next one (Equalizer, timing recovery and detection, Latencies)
PLACE_LAG = 9

# both detectors decide the bit of strobe k at strobe k + 24
DETECT_LAG = 24

# bits at the end of a segment that fix the alignment of the detected stream
ALIGN_BITS = 512
SEARCH_BITS = 100


def new_track(settings):
    track = track_model.Track(own_taps=settings["own_taps"], lms_shift=settings["lms_shift"],
                              kp_shift=settings["kp_shift"], ki_shift=settings["ki_shift"])
    if settings["detector"] == "npml":
        track.detector = pair_model.Detector()
    return track


def segment(track, stream, words, origin, rate):
    """Steps the track over one segment from its group reset. Returns the channel time of every bit
    that the loop places, the cycle that placed it, the tracking flag with every y and the decided
    bits."""
    centre = (track.n - 1) // 2
    placed, cycles, flags, decided = [], [], [], []
    for cycle in range(stream.shape[1]):
        load = None
        if LOAD_CYCLE <= cycle < LOAD_CYCLE + 3:
            load = (cycle - LOAD_CYCLE, words[cycle - LOAD_CYCLE])
        track.step(int(stream[2, cycle]), int(stream[1, cycle]), int(stream[3, cycle]), load)
        if track.strobe:
            mu = (track.mu + 64) / 128
            placed.append(origin + rate * (cycle + 1 - PLACE_LAG - centre + mu))
            cycles.append(cycle)
        if track.y_valid:
            flags.append(int(track.tracking))
        if track.bit_valid:
            decided.append(track.bit_value)
    return np.array(placed), np.array(cycles), np.array(flags), np.array(decided)


def evaluate(placed, cycles, flags, decided, written, first_bit):
    count = min(len(placed), len(flags))
    nearest = np.rint(placed)
    error = placed - nearest

    # settled timing
    late = np.flatnonzero(np.abs(error) > WINDOW)
    if len(late) == 0:
        settled = int(cycles[0])
    elif late[-1] == len(placed) - 1:
        settled = None
    else:
        settled = int(cycles[late[-1] + 1])

    # tracking flag
    rising = np.flatnonzero(np.diff(np.concatenate(([0], flags))) == 1)
    falling = np.flatnonzero(np.diff(flags) == -1)
    tracking = int(rising[0]) if len(rising) else None

    # bit k of the stream is the written bit at the channel time of the y that it decides; the
    # offset of the last bits aligns the whole segment, so a slip turns every bit ahead of it into
    # a comparison with a shifted stream
    offset = nearest[:count].astype(int) - np.arange(count)
    tail = offset[-ALIGN_BITS:]
    values, votes = np.unique(tail, return_counts=True)
    shift = int(values[np.argmax(votes)]) - DETECT_LAG
    steady = len(values) == 1
    slips = 0
    if tracking is not None:
        slips = int(np.count_nonzero(np.diff(offset[tracking:])))

    index = np.arange(len(decided)) + shift
    valid = (np.arange(len(decided)) >= DETECT_LAG) & (index >= first_bit) & (index < len(written))
    wrong = index[valid][decided[valid] != written[index[valid]]] - first_bit
    last = int(wrong[-1]) if len(wrong) else -1

    # the alignment that fits the last bits best, as the unit testbench finds it, must agree with the
    # channel's where the loop no longer slips
    window = np.arange(max(DETECT_LAG, len(decided) - 600), len(decided) - 100)
    fits = {}
    for trial in range(shift - SEARCH_BITS, shift + SEARCH_BITS):
        bits = window + trial
        keep = (bits >= first_bit) & (bits < len(written))
        fits[trial] = int(np.count_nonzero(decided[window[keep]] != written[bits[keep]]))
    agrees = not steady or fits[shift] <= min(fits.values())

    return dict(settled=settled, tracking=tracking, losses=len(falling), slips=slips, steady=steady,
                wrong=wrong, last=last, agrees=agrees, bias=float(np.mean(error[-1000:])))


def measure(seed, noise_range, settings):
    start = time.time()
    rng = np.random.default_rng(seed)
    noise = rng.uniform(*noise_range)
    parameters = channel.group_parameters(rng, noise, CROSSTALK)
    rate = parameters["rate"]
    powerup_cycles, restart_cycles = settings["cycles"]
    restart_bit = int(powerup_cycles * rate) + RESTART_GAP_BITS
    bits = np.array([channel.bit_stream(rng, restart_bit + restart_cycles + 200) for _ in range(5)])
    written = bits[2]
    initial = initial_words(settings["own_taps"])

    # power-up on the preamble
    phase = rng.uniform(0.0, 1.0)
    stream = channel.samples(parameters, bits, 0, phase, powerup_cycles, rng)
    track = new_track(settings)
    result = dict(powerup=evaluate(*segment(track, stream, initial, phase, rate), written, 0))
    saved = words_of(track.fields())

    # both restarts read the same samples
    phase = rng.uniform(0.0, 1.0)
    stream = channel.samples(parameters, bits, restart_bit, phase, restart_cycles, rng)
    for name, words in (("restored", saved), ("initial", initial)):
        track = new_track(settings)
        result[name] = evaluate(*segment(track, stream, words, restart_bit + phase, rate), written, restart_bit)
    result.update(seed=seed, noise=noise, rate=rate, seconds=time.time() - start)
    return result


def seeds_text(runs):
    seeds = [r["seed"] for r in runs]
    return f"{len(runs)} runs, seeds {min(seeds)} to {max(seeds)}"


def timing_row(title, runs, name):
    settled = [(r[name]["settled"], r["seed"]) for r in runs]
    locked = [s for s in settled if s[0] is not None]
    never = [seed for cycles, seed in settled if cycles is None]
    if not locked:
        return f"{title}: never within {WINDOW} bit ({seeds_text(runs)})"
    worst = max(locked)
    text = f"{title}: {worst[0]} sample cycles at most, median {int(np.median([s[0] for s in locked]))}"
    if never:
        text += f", never within {WINDOW} bit in {len(never)} (seeds {' '.join(map(str, never))})"
    return text + f" ({seeds_text(runs)}, worst seed {worst[1]})"


def error_row(title, runs, name):
    last = [(r[name]["last"], r["seed"]) for r in runs]
    worst = max(last)
    if worst[0] < 0:
        return f"{title}: no bit error ({seeds_text(runs)})"
    clean = sum(1 for bit, _ in last if bit < 0)
    text = f"{title}: bit {worst[0]} at most, no bit error in {clean}"
    slipped = [r["seed"] for r in runs if r[name]["slips"]]
    if slipped:
        text += f", slips after tracking started in {len(slipped)} (seeds {' '.join(map(str, slipped))})"
    return text + f" ({seeds_text(runs)}, worst seed {worst[1]})"


def tracking_row(title, runs, name):
    starts = collections.Counter(r[name]["tracking"] for r in runs)
    parts = [f"{bit} in {starts[bit]}" for bit in sorted(b for b in starts if b is not None)]
    if None in starts:
        parts.append(f"never in {starts[None]}")
    text = f"{title}: from bit " + ", ".join(parts)
    left = [r["seed"] for r in runs if r[name]["losses"]]
    unsteady = [r["seed"] for r in runs if not r[name]["steady"]]
    if left:
        text += f", left tracking in {len(left)} (seeds {' '.join(map(str, left))})"
    if unsteady:
        text += f", still slipping at the end in {len(unsteady)} (seeds {' '.join(map(str, unsteady))})"
    return text + f" ({seeds_text(runs)})"


def main():
    parser = argparse.ArgumentParser(description="settling and bit error figures of one track from power-up and "
                                                 "after restarts, on the bit-exact model")
    parser.add_argument("--seed", type=int, default=1, help="seed of the first run, the others follow")
    parser.add_argument("--timing-runs", type=int, default=23, help=f"runs at {TIMING_NOISE} LSB of noise")
    parser.add_argument("--error-runs", type=int, default=124,
                        help=f"runs at {ERROR_NOISE[0]} to {ERROR_NOISE[1]} LSB of noise")
    parser.add_argument("--own-taps", type=int, choices=(3, 5), default=3)
    parser.add_argument("--kp-shift", type=int, default=1)
    parser.add_argument("--ki-shift", type=int, default=9)
    parser.add_argument("--lms-shift", type=int, default=7)
    parser.add_argument("--detector", choices=("npml", "viterbi"), default="npml",
                        help="bit-exact rch_npml and rch_error, or the track model's four-state detector")
    parser.add_argument("--cycles", type=int, nargs=2, default=[10000, 6000], metavar=("POWERUP", "RESTART"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--per-run", action="store_true", help="one line per run as well")
    args = parser.parse_args()
    if args.jobs < 1 or args.timing_runs < 1 or args.error_runs < 1:
        parser.error("--jobs, --timing-runs and --error-runs must be positive")
    if min(args.cycles) <= ALIGN_BITS + 600:
        parser.error(f"--cycles must exceed {ALIGN_BITS + 600}")

    settings = dict(own_taps=args.own_taps, kp_shift=args.kp_shift, ki_shift=args.ki_shift,
                    lms_shift=args.lms_shift, detector=args.detector, cycles=tuple(args.cycles))
    seeds = list(range(args.seed, args.seed + args.timing_runs + args.error_runs))
    noise = [(TIMING_NOISE, TIMING_NOISE)] * args.timing_runs + [ERROR_NOISE] * args.error_runs
    start = time.time()
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        runs = list(pool.map(measure, seeds, noise, [settings] * len(seeds)))
    timing, errors = runs[:args.timing_runs], runs[args.timing_runs:]

    if args.per_run:
        for r in runs:
            cells = []
            for name in ("powerup", "restored", "initial"):
                s = r[name]
                cells.append(f"{name} settled {s['settled']} tracking {s['tracking']} last error {s['last']} "
                             f"slips {s['slips']} bias {s['bias']:+.3f}")
            print(f"seed {r['seed']} noise {r['noise']:.2f} rate {r['rate']:.5f}: " + ", ".join(cells)
                  + f" ({r['seconds']:.0f} s)")

    print(timing_row("timing within 0.1 bit after power-up, on the preamble", timing, "powerup"))
    print(timing_row("timing within 0.1 bit after a restart, restored state", timing, "restored"))
    print(timing_row("timing within 0.1 bit after a restart, initial values", timing, "initial"))

    failed = [r["seed"] for r in errors if np.any(r["powerup"]["wrong"] >= POWERUP_FROM_BIT)]
    total = sum(int(np.count_nonzero(r["powerup"]["wrong"] >= POWERUP_FROM_BIT)) for r in errors)
    text = f"bit errors from bit {POWERUP_FROM_BIT} after power-up: {total}"
    if failed:
        text += f" in {len(failed)} runs (seeds {' '.join(map(str, failed))})"
    print(text + f" ({seeds_text(errors)})")
    print(error_row("last bit error after a restart, restored state", errors, "restored"))
    print(error_row("last bit error after a restart, initial values", errors, "initial"))

    print(tracking_row("tracking after power-up", runs, "powerup"))
    print(tracking_row("tracking after a restart, restored state", runs, "restored"))
    print(tracking_row("tracking after a restart, initial values", runs, "initial"))
    bias = max(abs(r[name]["bias"]) for r in timing for name in ("powerup", "restored", "initial"))
    print(f"timing offset over the last 1000 bits: {bias:.3f} bit at most ({seeds_text(timing)})")

    source = open(track_model.__file__, "rb").read()
    disagree = [(r["seed"], name) for r in runs for name in ("powerup", "restored", "initial") if not r[name]["agrees"]]
    print(f"track_performance: OWN_TAPS {args.own_taps}, kp_shift {args.kp_shift}, ki_shift {args.ki_shift}, "
          f"lms_shift {args.lms_shift}, {args.detector} detector, track model {hashlib.sha1(source).hexdigest()[:12]}, "
          f"{len(runs)} runs, seed {args.seed} ({time.time() - start:.0f} s)")
    if disagree:
        print(f"track_performance: the detected stream fits another alignment than the channel's in {disagree}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
