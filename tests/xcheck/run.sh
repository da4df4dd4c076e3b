#!/bin/bash
# usage, from the repository root: tests/xcheck/run.sh [stage], with stage 1_synth (default) or final
set -u

root=$(pwd)
out=${OUT:-$root/build/xcheck}
stage=${1:-1_synth}
top_netlist=${TOP_NETLIST:-$root/build/rch_top/$stage.v}
pair_netlist=${PAIR_NETLIST:-$root/build/rch_pair/$stage.v}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
mkdir -p "$out"
rm -f "$out/xcheck.vvp" "$out/xcheck.log"

for netlist in "$top_netlist" "$pair_netlist"; do
  if [ ! -f "$netlist" ]; then
    echo "XCHECK FAIL: missing netlist $netlist"
    exit 1
  fi
done

# the kit's models with 100 ps from clock to Q, so that a flop deeper in a zero-delay clock tree
# still samples its neighbor's old value
awk '/^module /{flop = ($2 ~ /^sg13g2_s?df/)} flop{sub(/^[ \t]*buf \(Q/, "\tbuf #0.1 (Q")} {print}' \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$out/cells.v"
if ! grep -q "buf #0.1 (Q" "$out/cells.v"; then
  echo "XCHECK FAIL: no flop output found to delay in the cell models"
  exit 1
fi

# the memories' read data gets the same 100 ps
for model in 1P_core_behavioral_bm_bist 2P_core_behavioral_bm_bist_ideal; do
  { echo '`timescale 1ns/1ps'; sed 's/^assign \([AB]_DOUT\)= */assign #0.1 \1 = /' "$sram/RM_IHPSG13_$model.v"; } \
    > "$out/RM_IHPSG13_$model.v"
done
if [ "$(grep -c "assign #0.1 [AB]_DOUT" "$out"/RM_IHPSG13_*.v | awk -F: '{sum += $2} END {print sum}')" -ne 3 ]; then
  echo "XCHECK FAIL: the memory models' read data was not found"
  exit 1
fi

if ! iverilog -g2005 -DFUNCTIONAL -s xcheck_tb -o "$out/xcheck.vvp" "$root/tests/xcheck/xcheck_tb.v" \
    "$top_netlist" "$pair_netlist" "$out/cells.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$out/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$out/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" > "$out/build.log" 2>&1; then
  grep -v "ifnone with an edge" "$out/build.log" | tail -n 20
  echo "XCHECK FAIL: compile error ($out/build.log)"
  exit 1
fi

timeout 280 vvp -n "$out/xcheck.vvp" > "$out/xcheck.log" 2>&1

# one line for each signal that was unknown: samples, first and last time
awk '$1 == "unknown" {count[$2]++; if (!($2 in first)) first[$2] = $4; last[$2] = $4}
  END {for (name in count) printf "unknown %-20s %5d samples, %s to %s ns\n", name, count[name], first[name], last[name]}' \
  "$out/xcheck.log" | sort
grep -v "^unknown\|finish called" "$out/xcheck.log"
grep -q "^XCHECK PASS" "$out/xcheck.log" && ! grep -q "XCHECK FAIL" "$out/xcheck.log"
