#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-$root/build/unit/detector}
mkdir -p "$out"

python3 "$here/detector_model.py" vectors "$out/vectors.hex" --strobes 16000
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module rch_detector_tb -Mdir "$out/obj" -o rch_detector_tb \
  "$root/rtl/pair/rch_npml.sv" "$root/rtl/pair/rch_error.sv" "$here/rch_detector_tb.sv" > "$out/build.log" 2>&1 \
  || { cat "$out/build.log"; exit 1; }

status=0
for run in "+seed=1 +gap=2" "+seed=2 +gap=0" "+seed=3 +gap=40"; do
  log="$out/$(echo $run | tr -d '+ ' | tr '=' '_').log"
  "$out/obj/rch_detector_tb" +vectors="$out/vectors.hex" $run > "$log" 2>&1 || true
  result=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -n 1)
  echo "$run: ${result:-BENCH FAIL no result}"
  if [ "$result" != "BENCH PASS" ] || grep -q "^BENCH FAIL" "$log"; then
    status=1
  fi
done
exit $status
