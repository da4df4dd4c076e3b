#!/bin/bash
# usage, from anywhere in the checkout: scripts/coverage.sh, or DESIGN=other.json scripts/coverage.sh
set -u
cd "$(dirname "$0")/.."

out=${OUT:-build/coverage}
minimum=90
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl=(rtl/common/*.sv rtl/pair/*.sv rtl/top/*.sv)
mkdir -p "$out"
rm -rf "$out/runs" "$out/annotate" "$out/merged.dat"
mkdir -p "$out/runs"

# runs and their time limit, as the design lists them
design=${DESIGN:-designs/rch_top.json}
runs=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design") \
  || { echo "COVERAGE FAIL cannot read bench.plusargs from $design"; exit 1; }
seconds=$(python3 -c 'import json, sys; s = float(json.load(open(sys.argv[1]))["bench"]["seconds"]); assert s > 0; print(s)' "$design") \
  || { echo "COVERAGE FAIL cannot read a positive bench.seconds from $design"; exit 1; }
[ -n "$runs" ] || { echo "COVERAGE FAIL $design lists no bench runs"; exit 1; }

# build
start=$(date +%s)
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -j 4 --coverage-line \
  --top-module rch_tb --Mdir "$out/obj" -o rch_tb \
  tb/rch_tb.sv "${rtl[@]}" tests/coverage/cells.v \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" > "$out/build.log" 2>&1 \
  || { tail -n 30 "$out/build.log"; echo "COVERAGE FAIL build (see $out/build.log)"; exit 1; }
echo "built in $(( $(date +%s) - start )) s"

# every run must pass and leave its data file
status=0
data=()
for plusarg in $runs; do
  name=${plusarg#+test=}
  log=$out/runs/$name.log
  begin=$(date +%s.%N)
  timeout "$seconds" "$out/obj/rch_tb" "$plusarg" +verilator+coverage+file+"$out/runs/$name.dat" > "$log" 2>&1
  code=$?
  wall=$(python3 -c 'import sys; print(f"{float(sys.argv[2]) - float(sys.argv[1]):.1f}")' "$begin" "$(date +%s.%N)")
  if [ $code -eq 124 ]; then
    echo "FAIL $name: timed out after $seconds s (see $log)"
    status=1
  elif [ $code -ne 0 ] || ! grep -q "^BENCH PASS" "$log" || grep -q "BENCH FAIL" "$log"; then
    echo "FAIL $name: exit code $code, $(grep -m 1 "BENCH FAIL" "$log" || echo "no BENCH PASS") (see $log)"
    status=1
  elif [ ! -s "$out/runs/$name.dat" ]; then
    echo "FAIL $name: no coverage data"
    status=1
  else
    echo "PASS $name in $wall s"
    data+=("$out/runs/$name.dat")
  fi
done
[ $status -eq 0 ] || { echo "COVERAGE FAIL not every run passed"; exit 1; }

# merge, annotate and count
verilator_coverage -write "$out/merged.dat" "${data[@]}" > "$out/merge.log" 2>&1 \
  || { cat "$out/merge.log"; echo "COVERAGE FAIL merge"; exit 1; }
verilator_coverage --annotate "$out/annotate" "$out/merged.dat" > "$out/annotate.log" 2>&1 \
  || { cat "$out/annotate.log"; echo "COVERAGE FAIL annotate"; exit 1; }
python3 tests/coverage/report.py --minimum "$minimum" "$out/merged.dat" "${rtl[@]}"
