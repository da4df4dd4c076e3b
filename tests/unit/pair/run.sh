#!/bin/sh
# usage, from the repository root: tests/unit/pair/run.sh [seed ...]
set -e

root=$(pwd)
here=$root/tests/unit/pair
out=${OUT:-$root/build/unit/pair}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
seeds=${*:-"1 2"}
mkdir -p "$out"

# the clock gate model stands in for the kit cell, which has no simulation model of its own here
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps +define+FUNCTIONAL \
  --top-module rch_pair_unit_tb -Mdir "$out" -o rch_pair_unit_tb \
  "$here/sg13g2_slgcp_1.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$root/rtl/common/rch_sync_2ff.sv" "$root/rtl/common/rch_reset_sync.sv" "$root/rtl/common/rch_clock_gate.sv" \
  "$root/rtl/common/rch_ring_node.sv" "$root/rtl/common/rch_sram_sp256x64.sv" "$root/rtl/common/rch_sram_tp256x32.sv" \
  "$root/rtl/common/rch_mailbox_send.sv" "$root/rtl/common/rch_mailbox_receive.sv" \
  "$root"/rtl/pair/*.sv "$here/rch_pair_unit_tb.sv" > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; exit 1; }

status=0
verdict() {
  if grep -q "^BENCH PASS" "$2" && ! grep -q "BENCH FAIL" "$2"; then
    echo "PASS $1"
  else
    echo "FAIL $1 (see $2)"
    status=1
  fi
}

for seed in $seeds; do
  "$out/rch_pair_unit_tb" +seed="$seed" > "$out/seed_$seed.log" 2>&1 || true
  verdict "seed $seed" "$out/seed_$seed.log"
done

# ring writes repeated while the sample clock is stopped
"$out/rch_pair_unit_tb" +test=held > "$out/held.log" 2>&1 || true
verdict held "$out/held.log"

# clears written while the sample clock is stopped, at both sample periods
for period in 7.5 6.667; do
  "$out/rch_pair_unit_tb" +test=clears_while_stopped +smp_period="$period" > "$out/clears_while_stopped_$period.log" 2>&1 || true
  verdict "clears_while_stopped $period ns" "$out/clears_while_stopped_$period.log"
done
exit $status
