#!/usr/bin/env python3
"""Compare setup slack at global route with slack after extraction, endpoint by endpoint.

usage: correlation.py GLOBAL_ROUTE_SLACKS EXTRACTED_SLACKS [COUNT]
"""
import sys


def read(path):
    slacks = {}
    with open(path) as source:
        for line in source:
            fields = line.split()
            if len(fields) != 2:
                raise SystemExit(f"{path}: unparsed line: {line.rstrip()}")
            slacks[fields[0]] = float(fields[1])
    if not slacks:
        raise SystemExit(f"{path}: no endpoints")
    return slacks


def main():
    if len(sys.argv) not in (3, 4):
        raise SystemExit(__doc__)
    estimate = read(sys.argv[1])
    extracted = read(sys.argv[2])
    count = int(sys.argv[3]) if len(sys.argv) == 4 else 20
    worst = sorted(set(sorted(estimate, key=estimate.get)[:count]) | set(sorted(extracted, key=extracted.get)[:count]),
                   key=lambda name: extracted.get(name, float("inf")))
    print(f"{'endpoint':64} {'route est':>10} {'extracted':>10} {'change':>8}")
    changes = []
    for name in worst:
        before = estimate.get(name)
        after = extracted.get(name)
        change = after - before if before is not None and after is not None else None
        if change is not None:
            changes.append(change)
        show = lambda value, width: f"{value:{width}.3f}" if value is not None else f"{'-':>{width}}"
        print(f"{name[:64]:64} {show(before, 10)} {show(after, 10)} {show(change, 8)}")
    common = [name for name in estimate if name in extracted]
    print(f"worst slack: {min(estimate.values()):.3f} at global route, {min(extracted.values()):.3f} extracted")
    print(f"endpoints in both: {len(common)}; mean change on the worst {len(changes)}: "
          f"{sum(changes) / len(changes):+.3f} ns, largest loss {min(changes):+.3f} ns")


if __name__ == "__main__":
    main()
