#!/usr/bin/env python3
import argparse
import pathlib
from dataclasses import dataclass, field

import numpy as np

import read_channel
import tape_format as fmt

GROUPS = 4
MARK_MARGIN = 5


@dataclass
class Case:
    seed: int
    samples: int
    skews: tuple
    ratios: tuple
    mark_errors: dict = field(default_factory=dict)
    track_b_mark_bits: dict = field(default_factory=dict)


# skew: bits by which the frame starts of track B follow those of track A
# mark_errors: (group, frame) -> sync mark bits inverted on both tracks of that frame
# track_b_mark_bits: (group, frame) -> positions in the sync mark, first sent is 0, inverted on track B only
CASES = {
    "nominal": Case(
        seed=1201,
        samples=30000,
        skews=(2, -3, -400, 0),
        ratios=(0.9800, 0.9790, 0.9810, 0.9805),
        mark_errors={(1, 2): 2, (1, 3): 1},
    ),
    "skew": Case(
        seed=2207,
        samples=15000,
        skews=(1000, -990, 700, -500),
        ratios=(0.9800, 0.9795, 0.9805, 0.9810),
        track_b_mark_bits={(2, 2): (8, 19, 30, 31)},
    ),
}


def lead_bits(skew):
    return (fmt.PREAMBLE_BITS + max(0, -skew), fmt.PREAMBLE_BITS + max(0, skew))


def frame_count(case):
    bits = case.samples * max(case.ratios) + read_channel.PULSE_SPAN + len(read_channel.TARGET)
    return int(np.ceil((bits - fmt.PREAMBLE_BITS) / fmt.FRAME_BITS)) + 1


def random_codeword(rng, group, frame):
    words = rng.randint(0, 1 << 32, size=fmt.WORDS_PER_PAIR, dtype=np.uint64).astype(np.uint32)
    words[0] = fmt.identity_word(group, frame)
    return words


def build_streams(case, codewords):
    streams = []
    for group in range(GROUPS):
        per_track = np.array([fmt.interleave(c) for c in codewords[group]])
        for track, lead in enumerate(lead_bits(case.skews[group])):
            bits = fmt.track_stream(per_track[:, track], lead)
            for (g, frame), count in case.mark_errors.items():
                if g == group:
                    start = lead + frame * fmt.FRAME_BITS
                    for i in range(count):
                        bits[start + 5 + 11 * i + track] ^= 1
            if track == 1:
                for (g, frame), positions in case.track_b_mark_bits.items():
                    if g == group:
                        for position in positions:
                            bits[lead + frame * fmt.FRAME_BITS + position] ^= 1
            streams.append(bits)
    return streams


def false_marks(case, streams):
    """Frames (group, frame) holding a window close enough to the sync mark to be taken for one."""
    found = set()
    for index, bits in enumerate(streams):
        group, track = divmod(index, 2)
        lead = lead_bits(case.skews[group])[track]
        distance = fmt.mark_distance(bits)
        for position in np.nonzero(distance < MARK_MARGIN)[0]:
            offset = position - lead
            if offset >= 0 and offset % fmt.FRAME_BITS == 0:
                continue
            frame = int(offset // fmt.FRAME_BITS)
            if frame < 0:
                raise ValueError(f"preamble of track {index} resembles the sync mark at bit {position}")
            found.add((group, frame))
            if (offset + 31) // fmt.FRAME_BITS > frame:
                found.add((group, frame + 1))
    return found


def check_streams(case, streams, codewords):
    for group in range(GROUPS):
        leads = lead_bits(case.skews[group])
        for frame, codeword in enumerate(codewords[group]):
            tracks = np.zeros((2, fmt.WORDS_PER_FRAME), dtype=np.uint32)
            for track in range(2):
                bits = streams[2 * group + track]
                start = leads[track] + frame * fmt.FRAME_BITS
                errors = case.mark_errors.get((group, frame), 0)
                if track == 1:
                    errors += len(case.track_b_mark_bits.get((group, frame), ()))
                assert fmt.mark_distance(bits[start:start + 32])[0] == errors
                tracks[track] = fmt.decode_frame(bits[start + 32:start + fmt.FRAME_BITS])
            assert np.array_equal(fmt.deinterleave(tracks), codeword)


def preamble_symbol(index):
    return 2.0 * fmt.PREAMBLE_PATTERN[index % 4] - 1.0


def generate(name, case, folder):
    rng = np.random.RandomState(case.seed)
    frames = frame_count(case)
    codewords = [[random_codeword(rng, g, k) for k in range(frames)] for g in range(GROUPS)]
    streams = build_streams(case, codewords)
    while True:
        redo = false_marks(case, streams)
        if not redo:
            break
        for group, frame in sorted(redo):
            codewords[group][frame] = random_codeword(rng, group, frame)
        streams = build_streams(case, codewords)
    check_streams(case, streams, codewords)

    phases = rng.uniform(0.0, 1.0, GROUPS)
    taus = rng.uniform(-0.2, 0.2, read_channel.TRACKS)
    leads = [preamble_symbol] * read_channel.TRACKS
    words = [read_channel.sample_group(streams, g, case.samples, case.ratios[g], phases[g], taus, leads, rng)
             for g in range(GROUPS)]

    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "size.hex", "w") as out:
        out.write(f"{case.samples:08x}\n{frames:08x}\n")
    with open(folder / "samples.hex", "w") as out:
        for n in range(case.samples):
            out.write("".join(f"{int(words[g][n]):06x}" for g in reversed(range(GROUPS))) + "\n")
    with open(folder / "frames.hex", "w") as out:
        for g in range(GROUPS):
            for codeword in codewords[g]:
                out.write("".join(f"{int(w):08x}\n" for w in codeword))
    with open(folder / "timing.hex", "w") as out:
        for g in range(GROUPS):
            for track, lead in enumerate(lead_bits(case.skews[g])):
                tau = taus[2 * g + track]
                for k in range(frames):
                    first = lead + k * fmt.FRAME_BITS
                    last = first + fmt.FRAME_BITS - 1
                    for bit in (first, last):
                        sample = int(np.floor((bit + tau - phases[g]) / case.ratios[g] + 0.5))
                        out.write(f"{max(sample, 0):08x}\n")

    clipped = sum(np.count_nonzero(np.isin((w >> (6 * f)) & 0x3F, (0x1F, 0x20))) for w in words for f in range(4))
    print(f"{name}: {case.samples} samples, {frames} frames per group, "
          f"{clipped} clipped samples, phases {np.round(phases, 3).tolist()}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"))
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()
    for name in args.cases:
        generate(name, CASES[name], pathlib.Path(args.out) / name)


if __name__ == "__main__":
    main()
