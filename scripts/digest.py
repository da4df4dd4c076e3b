#!/usr/bin/env python3
"""Stage digests of a build, and their comparison with a committed set.

    digest.py write BUILD LEVEL OUT     digest every stage output of BUILD (build/LEVEL) into OUT
    digest.py compare REFERENCE CURRENT name the first stage whose digests differ

Each stage output is split into parts that are digested on their own (SHA-256, first 16 hex digits):
a netlist whole; a database file whole and, written as DEF, its instances (name, master, place,
orientation, status), ports, net connectivity, net wires, supply nets and the rest (rows, tracks, vias,
regions), with its global routing guides and the order of each net's pins in the database; a parasitics
file without its date; a timing view without its date; a GDS with its time stamps zeroed. Where a
database file differs and every part of its contents agrees, the comparison notes it and goes on.
"""
import hashlib
import os
import re
import struct
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor

# stage, output file, kind, in flow order
STAGES = [
    ("synth", "1_synth.v", "text"),
    ("floorplan", "2_floorplan.odb", "odb"),
    ("pdn", "3_pdn.odb", "odb"),
    ("global_place", "4_global_place.odb", "odb"),
    ("scan", "4_scan.odb", "odb"),
    ("detail_place", "5_place.odb", "odb"),
    ("cts", "6_cts.odb", "odb"),
    ("global_route", "7_global_route.odb", "odb"),
    ("detail_route", "8_route.odb", "odb"),
    ("extract_route", "8_route.spef", "spef"),
    ("eco_1", "9_eco_1.odb", "odb"),
    ("extract_eco_1", "9_eco_1.spef", "spef"),
    ("eco_2", "9_eco.odb", "odb"),
    ("final", "final.odb", "odb"),
    ("final_netlist", "final.v", "text"),
    ("final_extract", "final.spef", "spef"),
    ("gds", "final.gds", "gds"),
    ("views_lef", "views/{level}.lef", "text"),
    ("views_slow", "views/{level}_slow.lib", "lib"),
    ("views_typ", "views/{level}_typ.lib", "lib"),
    ("views_fast", "views/{level}_fast.lib", "lib"),
]
ORDER = {stage: index for index, (stage, _, _) in enumerate(STAGES)}


def short(hasher):
    return hasher.hexdigest()[:16]


def digest_lines(lines, skip=None):
    hasher = hashlib.sha256()
    count = 0
    for line in lines:
        if skip and skip.match(line):
            continue
        hasher.update(line.encode() if isinstance(line, str) else line)
        count += 1
    return short(hasher), count


def text_parts(path, skip=None):
    with open(path, "rb") as handle:
        value, count = digest_lines(handle, re.compile(skip.encode()) if skip else None)
    return [("all", value, count)]


def gds_parts(path):
    # GDSII records: 2-byte length, record type, data; BGNLIB and BGNSTR carry two 12-byte time stamps
    hasher = hashlib.sha256()
    structures = 0
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            raise SystemExit(f"digest: {path}: bad GDS record at byte {position}")
        record = bytearray(data[position:position + length])
        if kind in (0x0102, 0x0502):
            record[4:28] = bytes(24)
            structures += kind == 0x0502
        hasher.update(record)
        position += length
        if kind == 0x0400:  # ENDLIB
            break
    else:
        raise SystemExit(f"digest: {path}: no ENDLIB record")
    return [("all", short(hasher), structures)]


def def_parts(path):
    parts = {name: hashlib.sha256() for name in ("instances", "ports", "connectivity", "wires", "supply", "rest")}
    counts = dict.fromkeys(parts, 0)
    section = None
    net = []

    def close_net():
        text = " ".join(net)
        head, _, routing = text.partition("+ ROUTED")
        parts["connectivity"].update(head.encode())
        counts["connectivity"] += 1
        if routing:
            parts["wires"].update(routing.encode())
            counts["wires"] += 1

    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            word = stripped.split(" ", 1)[0] if stripped else ""
            if section is None:
                if word in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = word
                    continue
                parts["rest"].update(line.encode())
                counts["rest"] += 1
                continue
            if word == "END" and stripped == f"END {section}":
                if section == "NETS" and net:
                    close_net()
                    net = []
                section = None
                continue
            if section == "COMPONENTS":
                parts["instances"].update(line.encode())
                counts["instances"] += word == "-"
            elif section == "PINS":
                parts["ports"].update(line.encode())
                counts["ports"] += word == "-"
            elif section == "SPECIALNETS":
                parts["supply"].update(line.encode())
                counts["supply"] += word == "-"
            else:
                if word == "-" and net:
                    close_net()
                    net = []
                net.append(stripped)
    if section is not None:
        raise SystemExit(f"digest: {path}: section {section} not closed")
    return [(name, short(parts[name]), counts[name]) for name in parts]


def odb_parts(path, keep):
    # the database file whole (a repeated stage writes it byte for byte the same), then its DEF parts
    with open(path, "rb") as handle:
        whole = short(hashlib.sha256(handle.read()))
    with tempfile.TemporaryDirectory() as folder:
        def_file = os.path.join(folder, "stage.def")
        guides_file = os.path.join(folder, "stage.guides")
        order_file = os.path.join(folder, "stage.order")
        environment = dict(os.environ, DIGEST_DATABASE=path, DIGEST_DEF=def_file, DIGEST_GUIDES=guides_file,
                           DIGEST_ORDER=order_file)
        result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", "scripts/digest_def.tcl"],
                                env=environment, capture_output=True, text=True)
        if result.returncode != 0 or not all(os.path.exists(name) for name in (def_file, guides_file, order_file)):
            raise SystemExit(f"digest: {path}: DEF or guides not written\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
        guides = text_parts(guides_file)[0]
        order = text_parts(order_file)[0]
        if keep:
            os.makedirs(keep, exist_ok=True)
            os.replace(def_file, os.path.join(keep, os.path.basename(path).replace(".odb", ".def")))
            def_file = os.path.join(keep, os.path.basename(path).replace(".odb", ".def"))
        return [("file", whole, os.path.getsize(path))] + def_parts(def_file) + [("guides",) + guides[1:], ("pin_order",) + order[1:]]


def digest_file(stage, path, kind, keep):
    if kind == "text":
        return text_parts(path)
    if kind == "spef":
        return text_parts(path, r"\*DATE ")
    if kind == "lib":
        return text_parts(path, r'\s*date\s*:')
    if kind == "gds":
        return gds_parts(path)
    return odb_parts(path, keep)


def write(build, level, out):
    keep = os.environ.get("DIGEST_KEEP_DEF")
    jobs = []
    for stage, name, kind in STAGES:
        path = os.path.join(build, name.format(level=level))
        if os.path.exists(path):
            jobs.append((stage, path, kind))
    if not jobs:
        raise SystemExit(f"digest: no stage output in {build}")
    threads = int(os.environ.get("THREADS", "4"))
    with ThreadPoolExecutor(max_workers=threads) as pool:
        results = list(pool.map(lambda job: digest_file(*job, keep), jobs))
    with open(out, "w") as handle:
        handle.write(f"# stage digests of {level}, written by scripts/digest.py: stage file part digest count\n")
        for (stage, path, _), parts in zip(jobs, results):
            for part, value, count in parts:
                handle.write(f"{stage} {os.path.basename(path)} {part} {value} {count}\n")
    print(f"digest: {len(jobs)} stage outputs of {level} written to {out}")


def read(path):
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 5 or fields[0] not in ORDER:
                raise SystemExit(f"digest: {path}:{number}: unparsed line: {line.rstrip()}")
            table.setdefault(fields[0], {})[fields[2]] = (fields[3], fields[4])
    if not table:
        raise SystemExit(f"digest: {path}: no digests")
    return table


def compare(reference_path, current_path):
    reference = read(reference_path)
    current = read(current_path)
    stages = sorted(set(reference) | set(current), key=ORDER.get)
    first = None
    for stage in stages:
        if stage not in reference or stage not in current:
            where = "reference" if stage not in reference else "build"
            print(f"MISSING {stage}: not in the {where}")
            first = first or stage
            continue
        differing = [part for part in sorted(set(reference[stage]) | set(current[stage]))
                     if reference[stage].get(part) != current[stage].get(part)]
        # a database file that differs while every part of its contents, pin order included, agrees is
        # noted, not failed: the global route stage's file was seen to differ so between two runs on one
        # input, and the next stage's file was then the same byte for byte
        if differing == ["file"] and len(reference[stage]) > 1:
            print(f"SAME {stage}: contents equal, database file differs ({reference[stage]['file'][0]}/"
                  f"{current[stage]['file'][0]})")
            continue
        if differing:
            details = ", ".join(f"{part} {reference[stage].get(part, ('-', '-'))[0]}/"
                                f"{current[stage].get(part, ('-', '-'))[0]}" for part in differing)
            print(f"DIFFER {stage}: {details}")
            first = first or stage
        else:
            print(f"SAME {stage}")
    if first:
        print(f"FAIL digests: first stage that differs is {first}")
        return 1
    print(f"PASS digests: {len(stages)} stages equal")
    return 0


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "write":
        write(sys.argv[2], sys.argv[3], sys.argv[4])
    elif len(sys.argv) == 4 and sys.argv[1] == "compare":
        sys.exit(compare(sys.argv[2], sys.argv[3]))
    else:
        raise SystemExit(__doc__)
