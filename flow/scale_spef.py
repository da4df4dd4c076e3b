"""Write a copy of a SPEF file with every capacitance multiplied by a factor.

The kit's extraction rules are nominal only, and sign-off takes its slow and fast corners as the
nominal capacitance times a factor. The change on the routed database reads copies scaled this way,
so that it repairs the capacitance and slew that sign-off will see at each corner.

usage: scale_spef.py INPUT OUTPUT FACTOR
"""
import sys


def scale(source, target, factor):
    section = None
    with open(source) as inp, open(target, "w") as out:
        for line in inp:
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    raise SystemExit(f"unparsed *D_NET line: {line.rstrip()}")
                out.write(f"{fields[0]} {fields[1]} {float(fields[2]) * factor:.6g}\n")
                continue
            if line.startswith("*"):
                section = line.split()[0]
                out.write(line)
                continue
            if section == "*CAP" and line.strip():
                fields = line.split()
                if len(fields) not in (3, 4):
                    raise SystemExit(f"unparsed *CAP line: {line.rstrip()}")
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                out.write(" ".join(fields) + "\n")
                continue
            out.write(line)


if __name__ == "__main__":
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    scale(sys.argv[1], sys.argv[2], float(sys.argv[3]))
