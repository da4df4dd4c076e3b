#!/bin/bash
# scripts/digest.py on small made-up builds: equal outputs compare equal whatever their dates, and a
# changed, missing or broken output fails with the stage named
set -u
cd "$(dirname "$0")/../.."
out=${OUT:-build/tests/digest}
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
check() {
  local name=$1 expected=$2 pattern=$3
  shift 3
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  if { [ "$expected" = pass ] && [ $status -ne 0 ]; } || { [ "$expected" = fail ] && [ $status -eq 0 ]; }; then
    echo "FAIL $name: exit status $status"
    failed=$((failed + 1))
  elif ! grep -q -- "$pattern" "$out/$name.log"; then
    echo "FAIL $name: no line matches \"$pattern\", see $out/$name.log"
    failed=$((failed + 1))
  else
    echo "PASS $name: $(grep -m 1 -- "$pattern" "$out/$name.log")"
    passed=$((passed + 1))
  fi
}

# a GDS of one empty cell, with the time stamps given
gds() {
  python3 - "$1" "$2" <<'PY'
import struct, sys
def record(kind, data=b""):
    return struct.pack(">HH", 4 + len(data), kind) + data
stamp = struct.pack(">12H", *([int(sys.argv[2])] * 12))
body = record(0x0002, struct.pack(">H", 600)) + record(0x0102, stamp) + record(0x0206, b"LIB\0")
body += record(0x0305, bytes(16)) + record(0x0502, stamp) + record(0x0606, b"TOP\0") + record(0x0700)
body += record(0x0400)
open(sys.argv[1], "wb").write(body)
PY
}

make_build() {
  local folder=$1 stamp=$2
  mkdir -p "$folder/views"
  printf 'module top (input a, output y);\n  assign y = a;\nendmodule\n' > "$folder/1_synth.v"
  printf '*SPEF "IEEE 1481-1998"\n*DATE "%s"\n*D_NET y 0.1\n*END\n' "$stamp" > "$folder/final.spef"
  printf 'library (top_slow) {\n  date : "%s" ;\n  cell (top) { }\n}\n' "$stamp" > "$folder/views/top_slow.lib"
  gds "$folder/final.gds" "$stamp"
}
make_build "$out/a" 1
make_build "$out/b" 2
python3 scripts/digest.py write "$out/a" top "$out/a.txt" > /dev/null
python3 scripts/digest.py write "$out/b" top "$out/b.txt" > /dev/null
check same_but_dates pass "PASS digests: 4 stages equal" python3 scripts/digest.py compare "$out/a.txt" "$out/b.txt"

cp -r "$out/b" "$out/c"
sed -i 's/assign y = a;/assign y = ~a;/' "$out/c/1_synth.v"
python3 scripts/digest.py write "$out/c" top "$out/c.txt" > /dev/null
check changed_netlist fail "first stage that differs is synth" python3 scripts/digest.py compare "$out/a.txt" "$out/c.txt"

grep -v "^views_slow" "$out/b.txt" > "$out/d.txt"
check missing_stage fail "MISSING views_slow" python3 scripts/digest.py compare "$out/a.txt" "$out/d.txt"

{ cat "$out/b.txt"; echo "gds final.gds all"; } > "$out/e.txt"
check unparsed_line fail "unparsed line" python3 scripts/digest.py compare "$out/a.txt" "$out/e.txt"

cp -r "$out/b" "$out/f"
head -c 40 "$out/b/final.gds" > "$out/f/final.gds"
check truncated_gds fail "no ENDLIB record" python3 scripts/digest.py write "$out/f" top "$out/f.txt"

mkdir -p "$out/empty"
check empty_build fail "no stage output" python3 scripts/digest.py write "$out/empty" top "$out/empty.txt"

echo "digest tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
