#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import NetlistError, read, shift_cone, write_shift_netlist  # noqa: E402

EXTRA = 64


def chain_plan(level):
    if level == "rch_pair":
        clocks = ["smp_clk"] * 4 + ["core_clk", "ring_clk"]
        return [(clock, None) for clock in clocks]
    plan = []
    for group in range(4):
        plan += [(f"s{group}_clk", [f"u_pair{group}"])] * 4
    plan.append(("core_clk", ["top", "u_pair0", "u_pair1"]))
    plan.append(("core_clk", ["top", "u_pair2", "u_pair3"]))
    plan.append(("ring_clk", ["top", "u_pair3", "u_pair2", "u_pair1", "u_pair0"]))
    return plan


def segment(level, flop):
    head = flop.split(".")[0]
    if level == "rch_pair":
        return "-"
    return head if re.fullmatch(r"u_pair[0-3]", head) else "top"


def trace(netlist, chain, owner, errors):
    bit = netlist.port("scan_in")[chain]
    reached = netlist.reach(bit)
    flops = []
    while True:
        if len(reached) != 1:
            where = f"after {flops[-1][0]}" if flops else "at its input"
            listed = ", ".join(f"{kind} {target}" for kind, target, _ in reached) or "nothing"
            errors.append(f"chain {chain}: {len(reached)} scan loads {where} ({listed})")
            return flops, None
        kind, target, inverted = reached[0]
        if kind == "port":
            if target != chain:
                errors.append(f"chain {chain}: ends at scan_out[{target}]")
                return flops, None
            return flops, inverted
        if target in owner:
            errors.append(f"chain {chain}: {target} is already on chain {owner[target]}")
            return flops, None
        owner[target] = chain
        flops.append((target, inverted))
        reached = netlist.reach(netlist.pin(target, "Q"), inverted)
        if "Q_N" in netlist.cells[target]["connections"]:
            reached += netlist.reach(netlist.pin(target, "Q_N"), inverted ^ 1)


def check(netlist, level):
    errors = []
    plan = chain_plan(level)
    width = len(netlist.port("scan_in"))
    if width != len(plan) or len(netlist.port("scan_out")) != len(plan):
        raise NetlistError(f"{level} has {width} scan inputs, the plan has {len(plan)} chains")

    # clock and scan enable of every scan flop
    clock = {}
    all_flops = netlist.scan_flops()
    for flop in all_flops:
        kind, name, inverted, _ = netlist.source(netlist.pin(flop, "CLK"), through_gates=True)
        clock[flop] = name if kind == "port" and not inverted else f"{kind} {name} inverted {inverted}"
    enable_faults = []
    for flop in all_flops:
        kind, name, inverted, _ = netlist.source(netlist.pin(flop, "SCE"))
        if (kind, name, inverted) != ("port", "scan_en", 0):
            enable_faults.append(f"{flop} ({kind} {name})")
    if enable_faults:
        errors.append(f"{len(enable_faults)} scan flops not enabled by scan_en, first {enable_faults[:3]}")

    owner = {}
    chains = []
    for chain, (expected_clock, expected_segments) in enumerate(plan):
        flops, inverted = trace(netlist, chain, owner, errors)
        names = [name for name, _ in flops]
        clocks = sorted({clock[name] for name in names})
        segments = []
        for name in names:
            if not segments or segments[-1] != segment(level, name):
                segments.append(segment(level, name))
        if inverted is not None:
            if not flops:
                errors.append(f"chain {chain}: length 0")
            if clocks != [expected_clock]:
                errors.append(f"chain {chain}: clocks {clocks}, expected {expected_clock}")
            if expected_segments is not None and segments != expected_segments:
                errors.append(f"chain {chain}: segments {segments}, expected {expected_segments}")
        # shifting out after reset, the flop nearest scan_out comes first
        unload = [(inverted or 0) ^ at_flop for _, at_flop in reversed(flops)]
        chains.append({"chain": chain, "length": len(flops), "inverted": inverted, "clocks": clocks,
                       "segments": segments, "unload": unload, "flops": names})

    off_chain = [flop for flop in all_flops if flop not in owner]
    if off_chain:
        errors.append(f"{len(off_chain)} of {len(all_flops)} scan flops are on no chain, first {off_chain[:3]}")
    return chains, len(all_flops), errors


def write_bench_data(chains, folder):
    offset = 0
    with open(f"{folder}/chains.mem", "w") as words, open(f"{folder}/unload.mem", "w") as bits:
        for chain in chains:
            words.write(f"{chain['length']:x} {chain['inverted'] or 0:x} {offset:x}\n")
            bits.writelines(f"{bit}\n" for bit in chain["unload"])
            offset += chain["length"]
        if offset == 0:
            bits.write("0\n")


# share the chains among simulations so that flops times cycles comes out about even
def split(chains, count):
    def cost(group):
        return sum(chains[c]["length"] for c in group) * max(2 * chains[c]["length"] + EXTRA for c in group)
    groups = [[] for _ in range(count)]
    for chain in sorted(range(len(chains)), key=lambda c: -chains[c]["length"]):
        best = min(groups, key=lambda group: cost(group + [chain]))
        best.append(chain)
    return [sorted(group) for group in groups if group]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["rch_pair", "rch_top"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--groups", type=int, default=1)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    try:
        netlist = read(args.netlists, args.level, args.out)
        chains, flop_count, errors = check(netlist, args.level)
    except NetlistError as error:
        print(f"TRACE FAIL {args.level}: {error}")
        return 1

    print(f"{args.level}: {len(netlist.cells)} cells, {flop_count} scan flops")
    print(f"{'chain':>5} {'length':>6} {'inverted':>8}  clock            segments")
    for chain in chains:
        inverted = "-" if chain["inverted"] is None else str(chain["inverted"])
        print(f"{chain['chain']:>5} {chain['length']:>6} {inverted:>8}  {','.join(chain['clocks']):<16} "
              f"{' '.join(chain['segments'])}")
    with open(f"{args.out}/chains.json", "w") as handle:
        json.dump({"level": args.level, "flops": flop_count, "chains": chains, "errors": errors}, handle, indent=1)
    write_bench_data(chains, args.out)
    for error in errors:
        print(f"error: {error}")

    # one shift netlist for each group of chains, with the cells that can reach them
    if not errors:
        scan_out = netlist.port("scan_out")
        with open(f"{args.out}/groups.txt", "w") as handle:
            for index, group in enumerate(split(chains, args.groups)):
                flops = [name for chain in group for name in chains[chain]["flops"]]
                keep = shift_cone(netlist, flops, [scan_out[chain] for chain in group])
                try:
                    write_shift_netlist(netlist, args.level, keep, f"{args.out}/shift_{index}.v")
                except NetlistError as error:
                    errors.append(str(error))
                    print(f"error: {error}")
                    break
                mask = sum(1 << chain for chain in group)
                handle.write(f"{index} {mask:x}\n")
                print(f"shift netlist {index}: chains {' '.join(map(str, group))}, {len(keep)} cells")

    print(f"TRACE {'FAIL' if errors else 'PASS'} {args.level}: {sum(c['length'] for c in chains)} flops "
          f"on {len(chains)} chains")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
