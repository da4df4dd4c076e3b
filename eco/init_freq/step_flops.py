import argparse
import re
import sys

CELL = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[\w\[\]]+)\s*\)")


# the flops have numbered names, so each is known by the net on its Q: step[0] to step[7] inside u_timing_loop,
# and for bits 8 to 23 the loop's frequency output, which is the track's frequency[0] to frequency[15]
def step_flops(text, track):
    loop = f"\\u_track_{track}/u_timing_loop/"
    bits = {}
    for kind, name, pins in CELL.findall(text):
        q = dict(PIN.findall(pins)).get("Q")
        if q is None:
            continue
        low = re.fullmatch(re.escape(loop) + r"step\[(\d+)\]", q)
        high = re.fullmatch(re.escape(f"\\u_track_{track}/") + r"frequency\[(\d+)\]", q)
        if not (low or high):
            continue
        bit = int(low.group(1)) if low else 8 + int(high.group(1))
        if not name.startswith(loop) or not re.match(r"sg13g2_s?df", kind):
            sys.exit(f"step_flops.py: {q} of track {track} is driven by {kind} {name}, not by a flop of its timing loop")
        if bit in bits:
            sys.exit(f"step_flops.py: step bit {bit} of track {track} has two flops, {bits[bit]} and {name}")
        bits[bit] = name
    if sorted(bits) != list(range(24)):
        sys.exit(f"step_flops.py: found step bits {sorted(bits)} of track {track}, not 0 to 23")
    return [bits[bit] for bit in range(23, -1, -1)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("netlist")
    args = parser.parse_args()
    text = open(args.netlist).read()
    if not re.search(r"^module rch_pair\b", text, re.M):
        sys.exit(f"step_flops.py: {args.netlist} holds no module rch_pair")
    lines = []
    for track in "ab":
        flops = step_flops(text, track)
        lines.append(f"bind rch_pair rch_tb_step_peek_gates u_track_{track}_step_peek (.step({{")
        lines.append(",\n".join(f"  {name} .Q" for name in flops))
        lines.append("}));\n")
        print(f"track {track}: step[23:0] on {flops[0]} to {flops[-1]}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines))


if __name__ == "__main__":
    main()
