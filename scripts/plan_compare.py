#!/usr/bin/env python3
"""Compares the bit-exact plans of two checkouts, frame pair by frame pair.

usage: scripts/plan_compare.py BEFORE_ROOT AFTER_ROOT

For every exact_*.hex of tests/cases in AFTER_ROOT, lists per group the frame pairs that only one plan
delivers and, for pairs in both whose words differ, the user bit errors of each against the data
written (frames.hex, with the run's upper-track source). Exits 1 when a plan drops a frame pair that
the other delivers, or gives a pair more bit errors, and 2 when a file cannot be read.
"""
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
import exact  # noqa: E402

HEADER = 3 + exact.STOP_WORDS * exact.MAX_STOPS + 1 + exact.RESET_WORDS * exact.MAX_RESETS + 1 + \
    exact.WRITE_WORDS * exact.MAX_WRITES
PAIR_WORDS = 1 + 128


def read_plan(path):
    values = [int(v, 16) for v in path.read_text().split()]
    if len(values) < 2 or values[0] != values[-1] or values[0] != len(values):
        raise ValueError(f"{path}: the word count does not frame the file")
    body = values[1:-1]
    groups = []
    at = 0
    for _ in range(exact.GROUPS):
        count = body[at]
        pairs = {}
        if count != exact.MASK:
            for k in range(count):
                start = at + HEADER + k * PAIR_WORDS
                pairs[body[start]] = np.array(body[start + 1:start + PAIR_WORDS], dtype=np.uint32)
            at += HEADER + count * PAIR_WORDS
        else:
            at += HEADER
        groups.append(pairs)
    if at != len(body):
        raise ValueError(f"{path}: {len(body) - at} words left after the last group")
    return groups


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    before_root, after_root = (pathlib.Path(a) for a in sys.argv[1:])
    worse = 0
    for after_path in sorted((after_root / "tests" / "cases").glob("*/exact_*.hex")):
        relative = after_path.relative_to(after_root)
        before_path = before_root / relative
        name = after_path.stem.removeprefix("exact_").split("_6667ps")[0]
        case = after_path.parent.name
        try:
            before, after = read_plan(before_path), read_plan(after_path)
            _, _, written_all = exact.read_case(case)
        except (OSError, ValueError) as error:
            print(f"FAIL {relative}: {error}")
            return 2
        upper = exact.RUNS[name].upper_source
        for group in range(exact.GROUPS):
            written = written_all[group].copy()
            written[:, 1::2] = written_all[upper[group], :, 1::2]
            old, new = before[group], after[group]
            lost = sorted(set(old) - set(new))
            gained = sorted(set(new) - set(old))
            changed = []
            for frame in sorted(set(old) & set(new)):
                if np.array_equal(old[frame], new[frame]):
                    continue
                errors_old = exact.bit_count(old[frame] ^ written[frame])
                errors_new = exact.bit_count(new[frame] ^ written[frame])
                changed.append((frame, errors_old, errors_new))
                worse += errors_new > errors_old
            worse += len(lost)
            if lost or gained or changed:
                text = ", ".join(f"{f}: {a} -> {b} bit errors" for f, a, b in changed)
                print(f"{relative} group {group}: gained {gained or 'none'}, lost {lost or 'none'}"
                      f"{', changed ' + text if text else ''}")
    print(f"plan_compare: {worse} frame pairs lost or with more bit errors")
    return 1 if worse else 0


if __name__ == "__main__":
    sys.exit(main())
