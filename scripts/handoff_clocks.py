#!/usr/bin/env python3
# usage: handoff_clocks.py check HANDOFF
#        handoff_clocks.py carry LEVEL MODEL.lib ROWS OUT.lib
# check: the clock insertion that each timing view gives at its clock pins (min_clock_tree_path and
# max_clock_tree_path, rising and falling) against the earliest and latest arrival at the registers in
# a run of the netlists, flat for the top and alone for the partition. carry: a model with its clock tree
# paths replaced by those of such a run.
import re
import sys

LIMIT_PS = 20.0
CORNERS = ("slow", "typ", "fast")
CLOCKS = {
    "rch_pair": ("pair", {"smp_clk": "sclk", "core_clk": "cclk", "ring_clk": "rclk"}),
    "rch_top": ("flat", {"s0_clk": "sclk0", "s1_clk": "sclk1", "s2_clk": "sclk2", "s3_clk": "sclk3",
                         "core_clk": "cclk", "ring_clk": "rclk"}),
}


# each clock tree path value as (line index, pin, min or max, rise or fall, value)
def tree_paths(lines):
    found = []
    pin = side = edge = None
    for index, line in enumerate(lines):
        match = re.match(r'\s*pin\("?([^")]+)"?\)', line)
        if match:
            pin, side = match.group(1), None
            continue
        match = re.match(r"\s*timing_type\s*:\s*(\S+?);?\s*$", line)
        if match:
            kind = re.match(r"(min|max)_clock_tree_path", match.group(1))
            side = kind.group(1) if kind else None
            continue
        match = re.match(r"\s*cell_(rise|fall)", line)
        if match:
            edge = match.group(1)
            continue
        match = re.match(r'\s*values\("([-0-9.eE]+)"\)', line)
        if match and side and pin:
            found.append((index, pin, side, edge, float(match.group(1))))
    return found


def arrivals(path):
    found = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 7:
            raise ValueError(f"{path}: unparsed line: {line.rstrip()}")
        _, _, clock, edge, side, delay, pin = fields
        found[(clock, edge, side)] = (float(delay), pin)
    if not found:
        raise ValueError(f"{path}: no arrival")
    return found


def carry(level, model, rows, out):
    clocks = CLOCKS[level][1]
    run = arrivals(rows)
    lines = open(model).read().split("\n")
    replaced = set()
    for index, pin, side, edge, value in tree_paths(lines):
        key = (clocks.get(pin), edge, side)
        if key not in run:
            raise SystemExit(f"{rows}: no {side} {edge} arrival of the clock at {pin}")
        lines[index] = lines[index].replace(f'"{lines[index].split(chr(34))[1]}"', f'"{run[key][0]:.5f}"')
        replaced.add((pin, side, edge))
    missing = [(pin, side, edge) for pin in clocks for side in ("min", "max") for edge in ("rise", "fall")
               if (pin, side, edge) not in replaced]
    if missing:
        raise SystemExit(f"{model}: no clock tree path for {' '.join(' '.join(item) for item in missing)}")
    with open(out, "w") as handle:
        handle.write("\n".join(lines))


def check(handoff):
    failures = []
    print(f"{'level':<9} {'corner':<6} {'pin':<9} {'view_min':>9} {'run_min':>9} {'view_max':>9} {'run_max':>9} "
          f"{'skew':>7} {'diff_ps':>8}  verdict")
    for level, (scope, clocks) in CLOCKS.items():
        for corner in CORNERS:
            try:
                view = {(pin, side, edge): value
                        for _, pin, side, edge, value in tree_paths(open(f"{handoff}/{level}/{level}_{corner}.lib").read().split("\n"))}
                run = arrivals(f"{handoff}/checks/clocks/{scope}_{corner}.rows")
            except (OSError, ValueError) as error:
                failures.append(f"{level} {corner}: {error}")
                continue
            for pin, clock in clocks.items():
                worst = 0.0
                missing = []
                for side in ("min", "max"):
                    for edge in ("rise", "fall"):
                        if (pin, side, edge) not in view:
                            missing.append(f"no {side}_clock_tree_path {edge} on {pin} in the view")
                        elif (clock, edge, side) not in run:
                            missing.append(f"no {side} {edge} arrival of {clock} in the run")
                        else:
                            worst = max(worst, abs(view[(pin, side, edge)] - run[(clock, edge, side)][0]) * 1000)
                if missing:
                    failures += [f"{level} {corner}: {text}" for text in missing]
                    print(f"{level:<9} {corner:<6} {pin:<9} {'-':>9} {'-':>9} {'-':>9} {'-':>9} {'-':>7} {'-':>8}  FAIL")
                    continue
                skew = run[(clock, "rise", "max")][0] - run[(clock, "rise", "skew_from")][0]
                verdict = "pass" if worst <= LIMIT_PS else "FAIL"
                if worst > LIMIT_PS:
                    failures.append(f"{level} {corner} {pin}: the view's insertion is {worst:.1f} ps off the run's")
                print(f"{level:<9} {corner:<6} {pin:<9} {view[(pin, 'min', 'rise')]:9.3f} {run[(clock, 'rise', 'min')][0]:9.3f} "
                      f"{view[(pin, 'max', 'rise')]:9.3f} {run[(clock, 'rise', 'max')][0]:9.3f} {skew:7.3f} {worst:8.1f}  {verdict}")
    print("rising edge shown; diff_ps is the largest difference over both edges, skew the latest less the earliest late arrival")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{'FAIL' if failures else 'PASS'} clock insertion of the timing views: {len(failures)} misses over {LIMIT_PS:.0f} ps")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) == 3 and sys.argv[1] == "check":
        sys.exit(check(sys.argv[2]))
    if len(sys.argv) == 6 and sys.argv[1] == "carry":
        carry(*sys.argv[2:])
        sys.exit(0)
    raise SystemExit("usage: handoff_clocks.py check HANDOFF | carry LEVEL MODEL.lib ROWS OUT.lib")
