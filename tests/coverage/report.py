#!/usr/bin/env python3
import argparse
import os
import re
import sys

RECORD = re.compile(r"^C '(.*)' (\d+)$")

# a point is one record of the merged file, keyed by source position and module, so the instances
# of one module share their points and each parameter set of a module has its own. "line" points
# are one per always or initial block, loop body and function body (block), per case item (case)
# and per arm of an if chain (if, elsif, else). "branch" points are both outcomes of an if, with the else
# counted where it is absent, and of every ?: operator (cond_then, cond_else). Verilator files each arm
# under one type only, so no arm is counted twice. A point is covered once its count reaches 1.
TYPES = ("line", "branch")


def fail(message):
    print(f"COVERAGE FAIL {message}")
    sys.exit(2)


def read_points(path):
    points = []
    try:
        lines = open(path, encoding="utf-8").read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or not lines[0].startswith("# SystemC::Coverage-"):
        fail(f"{path} is not a Verilator coverage file")
    for number, text in enumerate(lines[1:], start=2):
        match = RECORD.match(text)
        if not match:
            fail(f"{path} line {number} cannot be parsed: {text[:80]!r}")
        fields = {}
        for field in match.group(1).split("\x01"):
            if not field:
                continue
            if "\x02" not in field:
                fail(f"{path} line {number} has a field without a value: {field[:40]!r}")
            key, value = field.split("\x02", 1)
            fields[key] = value
        for key in ("f", "l", "t", "o", "page"):
            if key not in fields:
                fail(f"{path} line {number} has no field {key}")
        if fields["t"] not in TYPES:
            fail(f"{path} line {number} has point type {fields['t']}, which this report does not count")
        points.append((fields, int(match.group(2))))
    return points


def percent(covered, total):
    return f"{100.0 * covered / total:6.1f}%" if total else "     -"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("data")
    parser.add_argument("--minimum", type=float, required=True)
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()

    rtl = {os.path.realpath(path): path for path in args.rtl}
    counts = {path: {kind: [0, 0] for kind in TYPES} for path in args.rtl}
    uncovered = []
    other = 0
    for fields, count in read_points(args.data):
        path = rtl.get(os.path.realpath(fields["f"]))
        if path is None:
            other += 1
            continue
        tally = counts[path][fields["t"]]
        tally[0] += 1
        if count > 0:
            tally[1] += 1
        else:
            module = fields["page"].split("/", 1)[-1]
            uncovered.append((path, int(fields["l"]), fields["t"], fields["o"], module))

    # per file
    width = max(len(path) for path in args.rtl)
    print(f"{'file':{width}}  {'line':>15}  {'branch':>15}")
    total = {kind: [0, 0] for kind in TYPES}
    for path in args.rtl:
        cells = []
        for kind in TYPES:
            points, covered = counts[path][kind]
            total[kind][0] += points
            total[kind][1] += covered
            cells.append(f"{covered:4d}/{points:<4d} {percent(covered, points)}" if points else f"{'no points':>15}")
        print(f"{path:{width}}  {cells[0]}  {cells[1]}")
    cells = [f"{total[kind][1]:4d}/{total[kind][0]:<4d} {percent(total[kind][1], total[kind][0])}" for kind in TYPES]
    print(f"{'total':{width}}  {cells[0]}  {cells[1]}")
    print(f"{other} points outside these files (testbench, cell and SRAM models) are not counted")

    if uncovered:
        print("uncovered points")
        for path, line, kind, comment, module in sorted(uncovered):
            print(f"  {path}:{line} {kind} {comment} ({module})")

    status = 0
    for kind in TYPES:
        points, covered = total[kind]
        if points == 0:
            print(f"COVERAGE FAIL no {kind} points in the RTL")
            status = 1
        elif 100.0 * covered / points < args.minimum:
            print(f"COVERAGE FAIL {kind} coverage {100.0 * covered / points:.1f}% is below {args.minimum:g}%")
            status = 1
    if status == 0:
        print(f"COVERAGE PASS line {100.0 * total['line'][1] / total['line'][0]:.1f}%, "
              f"branch {100.0 * total['branch'][1] / total['branch'][0]:.1f}% (minimum {args.minimum:g}%)")
    sys.exit(status)


if __name__ == "__main__":
    main()
