#!/usr/bin/env python3
# usage: handoff_compare.py CHECKS LEVEL_MODE_CORNER [...]
# Worst slack of each path group under the project's constraints and under the hand-off copy, read on
# the same netlist and extraction; they may differ by 1 ps at most.
import re
import sys

LIMIT_PS = 1.0


def read(path):
    rows = {}
    for line in open(path):
        fields = [field.strip("{}") for field in re.findall(r"\{[^}]*\}|\S+", line)]
        if len(fields) != 5:
            raise ValueError(f"{path}: unparsed line: {line.rstrip()}")
        group, check, scope, slack, pin = fields
        rows[(group, check, scope)] = (float(slack), pin)
    if not rows:
        raise ValueError(f"{path}: no slack")
    return rows


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: handoff_compare.py CHECKS LEVEL_MODE_CORNER [...]")
    checks, names = sys.argv[1], sys.argv[2:]
    failures = []
    print(f"{'level':<9} {'mode':<6} {'corner':<6} {'group':<13} {'setup_ns':>9} {'handoff':>9} "
          f"{'hold_ns':>9} {'handoff':>9} {'diff_ps':>7}  verdict")
    for name in names:
        level, mode, corner = name.rsplit("_", 2)
        try:
            project = read(f"{checks}/{name}.project")
            handoff = read(f"{checks}/{name}.handoff")
        except (OSError, ValueError) as error:
            failures.append(f"{name}: {error}")
            print(f"{level:<9} {mode:<6} {corner:<6} {'-':<13} {'':>9} {'':>9} {'':>9} {'':>9} {'':>7}  FAIL")
            continue
        for key in sorted(set(project) ^ set(handoff)):
            side = "hand-off" if key in project else "project"
            failures.append(f"{name}: {' '.join(key)} missing under the {side} constraints")
        for group in sorted({key[0] for key in project}):
            keys = [key for key in project if key[0] == group and key in handoff]
            worst = max((abs(project[key][0] - handoff[key][0]) * 1000 for key in keys), default=0.0)
            verdict = "pass" if worst <= LIMIT_PS else "FAIL"
            if worst > LIMIT_PS:
                for key in keys:
                    difference = (handoff[key][0] - project[key][0]) * 1000
                    if abs(difference) > LIMIT_PS:
                        failures.append(f"{name}: {' '.join(key)} {project[key][0]:.4f} ns under the project's "
                                        f"constraints, {handoff[key][0]:.4f} under the hand-off copy "
                                        f"({difference:+.1f} ps at {handoff[key][1]})")
            cells = []
            for check in ("setup", "hold"):
                key = (group, check, "all")
                cells += [f"{project[key][0]:9.4f}" if key in project else f"{'-':>9}",
                          f"{handoff[key][0]:9.4f}" if key in handoff else f"{'-':>9}"]
            print(f"{level:<9} {mode:<6} {corner:<6} {group[:13]:<13} {' '.join(cells)} {worst:7.2f}  {verdict}")
    print(f"diff_ps is the largest difference over all paths and over the paths from inputs and to outputs")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{'FAIL' if failures else 'PASS'} hand-off constraints: {len(failures)} differences over {LIMIT_PS:.0f} ps or missing")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
