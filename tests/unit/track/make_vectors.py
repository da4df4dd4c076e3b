import argparse
import os
import sys

import numpy as np

from channel import bit_stream, group_parameters, samples
from track_model import Track

LOAD_CYCLE = 4
RESTART_GAP_BITS = 1000


def words_of(fields):
    return [sum((fields[4 * w + i] & 0xFFFF) << (16 * i) for i in range(4)) for w in range(3)]


def initial_words(own_taps):
    fields = [0] * 12
    fields[(own_taps - 1) // 2] = 0x80 << 6
    fields[10] = 0xFAE1
    return words_of(fields)


def new_track(exact):
    track = Track()
    if exact:
        # the detector of rch_npml and rch_error bit for bit, so that y matches in every strobe
        sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..', 'model'))
        import pair_model
        track.detector = pair_model.Detector()
    return track


def run(track, stream, words):
    y = []
    for cycle in range(stream.shape[1]):
        load = None
        if LOAD_CYCLE <= cycle < LOAD_CYCLE + 3:
            load = (cycle - LOAD_CYCLE, words[cycle - LOAD_CYCLE])
        track.step(int(stream[2, cycle]), int(stream[1, cycle]), int(stream[3, cycle]), load)
        if track.y_valid:
            y.append(track.y)
    return y


def write(folder, name, stream, y, truth):
    with open(os.path.join(folder, name + '_samples.hex'), 'w') as f:
        for cycle in range(stream.shape[1]):
            word = (stream[3, cycle] & 63) << 12 | (stream[2, cycle] & 63) << 6 | (stream[1, cycle] & 63)
            f.write('%05x\n' % word)
    with open(os.path.join(folder, name + '_y.hex'), 'w') as f:
        f.writelines('%02x\n' % (v & 0xFF) for v in y)
    with open(os.path.join(folder, name + '_truth.hex'), 'w') as f:
        f.writelines('%x\n' % v for v in truth)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', required=True)
    parser.add_argument('--seed', type=int, required=True)
    parser.add_argument('--cycles', type=int, nargs=2, default=[8000, 4000])
    parser.add_argument('--noise', type=float, default=0.7)
    parser.add_argument('--crosstalk', type=float, default=0.10)
    parser.add_argument('--restart-initial', action='store_true')
    parser.add_argument('--exact', action='store_true')
    parser.add_argument('--rate', type=float, help='bits per sample instead of a random one')
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    rng = np.random.default_rng(args.seed)
    parameters = group_parameters(rng, args.noise, args.crosstalk)
    if args.rate:
        parameters['rate'] = args.rate
    powerup_cycles, restart_cycles = args.cycles
    restart_bit = int(powerup_cycles * parameters['rate']) + RESTART_GAP_BITS
    bits = np.array([bit_stream(rng, restart_bit + restart_cycles + 200) for _ in range(5)])

    track = new_track(args.exact)
    stream = samples(parameters, bits, 0, rng.uniform(0, 1), powerup_cycles, rng)
    y = run(track, stream, initial_words(track.n))
    write(args.out, 'powerup', stream, y, bits[2][:restart_bit])

    restored = initial_words(track.n) if args.restart_initial else words_of(track.fields())
    with open(os.path.join(args.out, 'restart_words.hex'), 'w') as f:
        f.writelines('%016x\n' % w for w in restored)
    track = new_track(args.exact)
    stream = samples(parameters, bits, restart_bit, rng.uniform(0, 1), restart_cycles, rng)
    y = run(track, stream, restored)
    write(args.out, 'restart', stream, y, bits[2][restart_bit:])


if __name__ == '__main__':
    main()
