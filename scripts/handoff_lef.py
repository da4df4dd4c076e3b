#!/usr/bin/env python3
# usage: handoff_lef.py ABSTRACT.lef CONNECTIONS KEEPOUT OUT.lef REPORT CELL.lef [CELL.lef ...]
# Adds to each signal pin of the abstract the antenna areas of the cell pins on its net inside the
# block: the gate area of the inputs it reaches and the diffusion area of the drivers and diodes on it.
# A keep-out in the southwest corner (KEEPOUT holds x1 y1 x2 y2 and its layers, or nothing) is left
# open on its layers and cut from the outline on the OVERLAP layer, so the chip can place into it.
import re
import sys


def antenna_areas(paths):
    areas = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = fields[1]
            elif fields[0] == "PIN" and macro:
                pin = fields[1]
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == macro:
                macro = pin = None
            elif fields[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and pin:
                kind = "gate" if fields[0] == "ANTENNAGATEAREA" else "diff"
                key = (macro, pin, kind)
                # one entry per layer describes the same devices, so the largest stands
                areas[key] = max(areas.get(key, 0.0), float(fields[1]))
    return areas


def open_keepout(lines, keepout):
    if not keepout:
        return lines
    x1, y1, x2, y2 = (float(value) for value in keepout[:4])
    layers = keepout[4:]
    size = next(line.split() for line in lines if line.split()[:1] == ["SIZE"])
    width, height = float(size[1]), float(size[3])
    if x1 != 0 or y1 != 0:
        raise SystemExit(f"keep-out {keepout[:4]} is not in the southwest corner")
    result = []
    layer = None
    opened = set()
    in_obs = False
    for line in lines:
        fields = line.split()
        if fields[:1] == ["OBS"]:
            in_obs = True
            result.append(line)
            result.append("    LAYER OVERLAP ;")
            result.append(f"     POLYGON {x2:g} 0 {width:g} 0 {width:g} {height:g} 0 {height:g} 0 {y2:g} {x2:g} {y2:g} ;")
            continue
        if in_obs and fields[:1] == ["LAYER"]:
            layer = fields[1]
        if in_obs and fields[:1] == ["RECT"] and layer in layers:
            if [float(value) for value in fields[1:5]] != [0, 0, width, height]:
                raise SystemExit(f"unexpected obstruction on {layer}: {line.strip()}")
            result.append(f"     RECT  {x2:g} 0 {width:g} {height:g} ;")
            result.append(f"     RECT  0 {y2:g} {x2:g} {height:g} ;")
            opened.add(layer)
            continue
        if fields[:1] == ["END"] and in_obs:
            in_obs = False
        result.append(line)
    if opened != set(layers):
        raise SystemExit(f"keep-out layers without an obstruction to open: {' '.join(sorted(set(layers) - opened))}")
    return result


def main():
    if len(sys.argv) < 7:
        raise SystemExit("usage: handoff_lef.py ABSTRACT.lef CONNECTIONS KEEPOUT OUT.lef REPORT CELL.lef [CELL.lef ...]")
    abstract, connections, keepout, out_lef, report = sys.argv[1:6]
    areas = antenna_areas(sys.argv[6:])
    masters = {macro for macro, _, _ in areas}

    ports = {}
    for line in open(connections):
        fields = re.findall(r"\{[^}]*\}|\S+", line)
        fields = [field.strip("{}") for field in fields]
        if len(fields) != 8:
            raise SystemExit(f"unparsed connection: {line.rstrip()}")
        port, direction, pin_layer, inner, inst, master, mterm, io = fields
        entry = ports.setdefault(port, {"direction": direction, "pin_layer": pin_layer, "inner": inner,
                                        "gate": 0.0, "diff": 0.0, "gates": 0, "diodes": 0, "unknown": []})
        if master not in masters:
            entry["unknown"].append(master)
            continue
        if io == "INPUT":
            gate = areas.get((master, mterm, "gate"), 0.0)
            entry["gate"] += gate
            entry["gates"] += gate > 0
        diff = areas.get((master, mterm, "diff"), 0.0)
        entry["diff"] += diff
        entry["diodes"] += diff > 0 and io == "INPUT"

    # pins of the abstract get the areas ahead of their first PORT
    text = open(abstract).read().splitlines()
    result = []
    pin = None
    seen = set()
    for line in text:
        fields = line.split()
        if fields[:1] == ["PIN"]:
            pin = fields[1]
        if fields[:1] == ["PORT"] and pin in ports and pin not in seen:
            entry = ports[pin]
            if entry["diff"] > 0:
                result.append(f"    ANTENNADIFFAREA {entry['diff']:.4f} ;")
            if entry["gate"] > 0:
                result.append("    ANTENNAMODEL OXIDE1 ;")
                result.append(f"      ANTENNAGATEAREA {entry['gate']:.4f} ;")
            seen.add(pin)
        result.append(line)
    result = open_keepout(result, open(keepout).read().split())
    missing = sorted(set(ports) - seen)
    if missing:
        raise SystemExit(f"ports without a pin in the abstract: {' '.join(missing[:10])}")

    errors = []
    for name, entry in sorted(ports.items()):
        if entry["unknown"]:
            errors.append(f"{name}: no antenna data for {' '.join(sorted(set(entry['unknown'])))}")
        elif entry["direction"] == "INPUT" and entry["gate"] == 0:
            errors.append(f"{name}: input that reaches no gate")
        elif entry["direction"] == "OUTPUT" and entry["diff"] == 0:
            errors.append(f"{name}: output without a driver")
    with open(report, "w") as out:
        out.write(f"{'port':<16} {'dir':<6} {'pin':<9} {'inner':<9} {'gate_um2':>9} {'diff_um2':>9} {'gates':>5} {'diodes':>6}\n")
        for name, entry in sorted(ports.items()):
            out.write(f"{name:<16} {entry['direction'].lower():<6} {entry['pin_layer']:<9} {entry['inner']:<9} "
                      f"{entry['gate']:9.4f} {entry['diff']:9.4f} {entry['gates']:5d} {entry['diodes']:6d}\n")
        for error in errors:
            out.write(f"ERROR {error}\n")
    if errors:
        raise SystemExit("\n".join(errors))
    with open(out_lef, "w") as out:
        out.write("\n".join(result) + "\n")


if __name__ == "__main__":
    main()
