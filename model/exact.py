#!/usr/bin/env python3
"""Expected formatter output of the testbench's bit-exact runs.

Writes tests/cases/CASE/exact_RUN.hex, which is generated and committed with this script. The
partition model (pair_model) detects both tracks of each group from the samples that the testbench
drives, with its added noise, and the top model (top_model) finds the sync marks and builds the
frame pairs that rch_top must deliver, bit errors included.
"""
import argparse
import pathlib
from dataclasses import dataclass, field

import numpy as np

import pair_model
import tape_format as fmt
import top_model

GROUPS = 4
ROOT = pathlib.Path(__file__).resolve().parent.parent
MASK = 0xFFFFFFFF

# tape index of the first gated edge after the power-on reset of the testbench, every group
FIRST_EDGE = 76


@dataclass
class Run:
    case: str
    noise_milli: tuple
    upper_source: tuple = (0, 1, 2, 3)
    lms_config: tuple = (0x07,) * GROUPS
    loop_config: tuple = (0x91,) * GROUPS
    init_main: tuple = (0x80,) * GROUPS
    init_freq: tuple = (0x00,) * GROUPS
    first_edge: tuple = (FIRST_EDGE,) * GROUPS
    last_frame: int = 7
    notes: dict = field(default_factory=dict)


RUNS = {
    "workload": Run(case="nominal", noise_milli=(2800, 2900, 3000, 3050)),
}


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


def front_end(words, run, group, index):
    """front_end_word of the testbench, without negation or gain."""
    word = words[group][index]
    upper = words[run.upper_source[group]][index]
    word = (word & 0xFFF) | (upper & 0xFFF000)
    out = 0
    for lane in range(4):
        value = pair_model.signed6((word >> (6 * lane)) & 63)
        if run.noise_milli[group] > 0:
            value += noise(group, index, lane, run.noise_milli[group])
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


def expected_pairs(run, group, samples, words, written):
    initial = pair_model.initial_words(run.init_main[group], run.init_freq[group])
    pair = pair_model.Pair(run.lms_config[group], run.loop_config[group], [initial, initial])
    first = run.first_edge[group]
    for index in range(first - 1, samples - 1):
        pair.step(front_end(words, run, group, index))

    # each bit reaches the elastic buffer with the last bit of its word
    word_edges = []
    for t in range(2):
        edges = np.array(pair.bit_edges[t], dtype=float)
        complete = len(edges) // pair_model.WORD_BITS * pair_model.WORD_BITS
        last = edges[pair_model.WORD_BITS - 1:complete:pair_model.WORD_BITS]
        word_edges.append(np.concatenate([np.repeat(last, pair_model.WORD_BITS),
                                          np.full(len(edges) - complete, np.inf)]))

    delivered = []
    errors = 0
    for _, pair_words in top_model.pairs(pair.bits[0], pair.bits[1], *word_edges):
        distance = [bit_count(pair_words ^ written[group, k]) for k in range(written.shape[1])]
        frame = int(np.argmin(distance))
        if frame > run.last_frame:
            break
        delivered.append((frame, pair_words))
        errors += distance[frame]
    return delivered, errors


def generate(name, run):
    samples, words, written = read_case(run.case)
    path = ROOT / "tests" / "cases" / run.case / f"exact_{name}.hex"
    lines = []
    for group in range(GROUPS):
        delivered, errors = expected_pairs(run, group, samples, words, written)
        bits = len(delivered) * fmt.WORDS_PER_PAIR * 32
        frames = [frame for frame, _ in delivered]
        print(f"{name} group {group}: frame pairs {frames}, {errors} user bit errors in {bits} "
              f"({errors / max(bits, 1):.1e})")
        lines.append(f"{len(delivered):08x}")
        lines.append(f"{run.noise_milli[group]:08x}")
        for frame, pair_words in delivered:
            lines.append(f"{frame:08x}")
            lines.extend(f"{int(w):08x}" for w in pair_words)
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    args = parser.parse_args()
    for name in args.runs:
        generate(name, RUNS[name])


if __name__ == "__main__":
    main()
