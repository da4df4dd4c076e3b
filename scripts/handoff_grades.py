#!/usr/bin/env python3
"""usage: scripts/handoff_grades.py BASE_PACKAGE GRADE_PACKAGE

Compares two grades' hand-off packages: every file by content, and each abstract by outline, pins, pin
order, pin shapes and obstructions, which must be equal, and by antenna data, which may differ."""
import hashlib
import re
import sys
from pathlib import Path

LEVELS = ("rch_pair", "rch_top")


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def abstract(path):
    text = path.read_text()
    size = re.search(r"^\s*SIZE ([^;]+);", text, re.M)
    pins = re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S)
    obstructions = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", text, re.M | re.S)
    if size is None or not pins or obstructions is None:
        raise ValueError(f"{path}: no SIZE, PIN or OBS section")
    shapes = {name: re.findall(r"^\s*(?:LAYER|RECT|POLYGON|DIRECTION|USE)\b[^;]*;", body, re.M)
              for name, body in pins}
    antenna = {name: re.findall(r"^\s*ANTENNA\w+[^;]*;", body, re.M) for name, body in pins}
    return {
        "outline": size.group(1).split(),
        "pin order": [name for name, _ in pins],
        "pin shapes": shapes,
        "obstructions": obstructions.group(1).split(),
        "antenna": antenna,
    }


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    base, grade = Path(sys.argv[1]), Path(sys.argv[2])
    failures = []
    for level in LEVELS:
        base_files = sorted(path.name for path in (base / level).glob("*"))
        grade_files = sorted(path.name for path in (grade / level).glob("*"))
        if not base_files or base_files != grade_files:
            failures.append(f"{level}: the packages hold different files ({base_files} against {grade_files})")
            continue
        same = [name for name in base_files if digest(base / level / name) == digest(grade / level / name)]
        differ = [name for name in base_files if name not in same]
        print(f"{level}: {len(differ)} of {len(base_files)} files differ, equal: {', '.join(same) or 'none'}")
        try:
            base_lef, grade_lef = abstract(base / level / f"{level}.lef"), abstract(grade / level / f"{level}.lef")
        except (OSError, ValueError) as error:
            failures.append(str(error))
            continue
        for part in ("outline", "pin order", "pin shapes", "obstructions", "antenna"):
            equal = base_lef[part] == grade_lef[part]
            print(f"  abstract {part}: {'equal' if equal else 'differs'}")
            if not equal and part != "antenna":
                failures.append(f"{level}: abstract {part} differs")
        print(f"  {len(base_lef['pin order'])} pins, outline {' '.join(base_lef['outline'])}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("PASS the grades' abstracts have the same outline, pins, pin order, pin shapes and obstructions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
