import argparse
import re
import sys


def expression(text):
    text = text.strip().strip('"')
    if text in ("0", "1"):
        return "1'b" + text
    if re.search(r"[^A-Za-z0-9_!*+^&|() ]", text) or re.search(r"\w\s+\w|\)\s*\(", text):
        raise ValueError(f"function {text!r} has an operator this script does not translate")
    return text.replace("!", "~").replace("*", " & ").replace("+", " | ")


def read_cells(path, wanted):
    cells = {}
    cell = None
    group = []
    for line in open(path):
        line = line.strip()
        opening = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", line)
        if opening:
            kind, name = opening.group(1), opening.group(2).strip('" ')
            group.append(kind)
            if kind == "cell" and name in wanted:
                cell = cells[name] = {"pins": {}, "ff": None, "other": []}
            elif cell is not None and len(group) == 3:
                if kind == "pin":
                    pin = cell["pins"][name] = {}
                elif kind == "ff":
                    cell["ff"] = {"names": [part.strip() for part in name.split(",")]}
                elif kind in ("latch", "statetable"):
                    cell["other"].append(kind)
            continue
        if line.startswith("}"):
            if group and group.pop() == "cell":
                cell = None
            continue
        attribute = re.match(r"(\w+)\s*:\s*(.*?);?$", line)
        if cell is None or attribute is None or len(group) != 3:
            continue
        key, value = attribute.group(1), attribute.group(2).strip().strip('"')
        if group[2] == "pin" and key in ("direction", "function"):
            pin[key] = value
        elif group[2] == "ff" and key in ("clocked_on", "next_state", "clear", "preset"):
            cell["ff"][key] = value
    return cells


def model(name, cell):
    if cell["other"]:
        raise ValueError(f"{name} holds a {cell['other'][0]}, which this script does not model")
    inputs = sorted(pin for pin, about in cell["pins"].items() if about.get("direction") == "input")
    outputs = sorted(pin for pin, about in cell["pins"].items() if about.get("direction") == "output")
    ports = [f"  input  {pin}" for pin in inputs] + [f"  output {pin}" for pin in outputs]
    lines = [f"module {name} (", ",\n".join(ports), ");"]
    ff = cell["ff"]
    if ff:
        state, inverse = ff["names"]
        if "preset" in ff:
            raise ValueError(f"{name} has a preset, which this script does not model")
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        clock = expression(ff["clocked_on"])
        if "clear" in ff:
            lines.append(f"  wire clear = {expression(ff['clear'])};")
            lines.append(f"  always @(posedge {clock} or posedge clear)")
            lines.append(f"    if (clear) {state} <= 1'b0;")
            lines.append(f"    else {state} <= {expression(ff['next_state'])};")
        else:
            lines.append(f"  always @(posedge {clock}) {state} <= {expression(ff['next_state'])};")
    for pin in outputs:
        if "function" not in cell["pins"][pin]:
            raise ValueError(f"output {pin} of {name} has no function")
        lines.append(f"  assign {pin} = {expression(cell['pins'][pin]['function'])};")
    lines.append("endmodule\n")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--skip", action="append", default=[], help="cells modelled elsewhere")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    used = set()
    for path in args.netlists:
        used |= set(re.findall(r"^\s*(sg13g2_\w+)\s", open(path).read(), re.M))
    used -= set(args.skip)
    cells = read_cells(args.liberty, used)
    missing = sorted(used - set(cells))
    if missing:
        sys.exit(f"cells.py: not in {args.liberty}: {' '.join(missing)}")
    try:
        text = "\n".join(model(name, cells[name]) for name in sorted(used))
    except ValueError as error:
        sys.exit(f"cells.py: {error}")
    with open(args.out, "w") as out:
        out.write(text)
    print(f"{len(used)} cell models, {sum(1 for c in cells.values() if c['ff'])} of them flops")


if __name__ == "__main__":
    main()
