#!/usr/bin/env python3
"""Compares the logs of two benches run by scripts/bench_runs.sh, line by line.

Every line must be the same in both logs except the lines that VARYING names, and in those the named
parts must still agree. Each log must hold BENCH PASS and no BENCH FAIL.
"""
import argparse
import pathlib
import re
import sys

# lines that may differ, with the parts of them that must not
VARYING = [
    ("header, which also gives the period's source and the sample clocks",
     re.compile(r"test (\S+) on case (\S+), core clock (\S+) ns")),
    ("source line of the bench's $finish", re.compile(r"- (\S+):\d+: Verilog \$finish$")),
    ("wall time after the simulated time", re.compile(r"- Verilator: \$finish at (\S+); walltime ")),
    ("processor time and memory", re.compile(r"- Verilator: cpu ")),
]


def varying(line):
    for name, pattern in VARYING:
        match = pattern.match(line)
        if match:
            return name, match.groups()
    return None, None


def compare(before_path, after_path):
    """The differences between two logs, as text, and the number of lines that were allowed to differ."""
    problems = []
    allowed = 0
    logs = []
    for path in (before_path, after_path):
        if not path.is_file() or path.stat().st_size == 0:
            return [f"no log {path}"], 0
        logs.append(path.read_text(errors="replace").splitlines())
    for path, lines in zip((before_path, after_path), logs):
        if "BENCH PASS" not in lines or any("BENCH FAIL" in line for line in lines):
            problems.append(f"{path} has no BENCH PASS or has a BENCH FAIL")
    before, after = logs
    if len(before) != len(after):
        problems.append(f"{len(before)} lines against {len(after)}")
    for number, (old, new) in enumerate(zip(before, after), 1):
        if old == new:
            continue
        old_kind, old_parts = varying(old)
        new_kind, new_parts = varying(new)
        if old_kind is not None and old_kind == new_kind and old_parts == new_parts:
            allowed += 1
            continue
        problems.append(f"line {number}: {old!r} against {new!r}")
    return problems, allowed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", type=pathlib.Path, help="folder of the first bench's logs")
    parser.add_argument("after", type=pathlib.Path, help="folder of the second bench's logs")
    parser.add_argument("runs", nargs="+", help="run names, whose logs are RUN.log")
    args = parser.parse_args()
    failed = 0
    for run in args.runs:
        problems, allowed = compare(args.before / f"{run}.log", args.after / f"{run}.log")
        if problems:
            failed += 1
            print(f"DIFFERS {run}: {len(problems)} problems, the first {min(len(problems), 5)} below")
            for problem in problems[:5]:
                print(f"  {problem}")
            continue
        lines = (args.after / f"{run}.log").read_text().splitlines()
        figures = [line.removeprefix("FIGURE ") for line in lines if line.startswith("FIGURE ")]
        print(f"SAME {run}: {len(lines)} lines, {allowed} of them named as varying, BENCH PASS"
              + (f"; {', '.join(figures)}" if figures else ""))
    print(f"COMPARE {'FAIL' if failed else 'PASS'}: {len(args.runs) - failed} of {len(args.runs)} runs the same")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
