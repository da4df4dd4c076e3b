#!/bin/sh
# usage, from the repository root: tests/unit/top/run.sh [test ...]
set -e

root=$(pwd)
here=$root/tests/unit/top
out=${OUT:-$root/build/top/unit}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
tests=${*:-"workload errors skew skew_limit restart backpressure ring soft_reset skew_marks skew_restart skew_restart@6.667 sync_tol_hold skew_sweep skew_sweep@6.667 backpressure_marks backpressure_marks@6.667 overflow_marks overflow_marks@6.667 skew_backlog skew_backlog@6.667 overflow_one_track overflow_one_track@6.667 restart_backlog restart_backlog@6.667 restart_overflow restart_overflow@6.667 restart_overflow_random:1 restart_overflow_random:2 restart_overflow_random:3 restart_overflow_random:1@6.667 restart_overflow_random:2@6.667 restart_overflow_random:16@6.667"}
mkdir -p "$out"

# the model's frame builder is kept as a loop, because unrolling it takes Verilator several minutes
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --unroll-count 4 +define+FUNCTIONAL \
  --top-module rch_top_unit_tb -Mdir "$out" -o rch_top_unit_tb \
  "$here/rch_top_unit_pkg.sv" "$here/rch_pair_model.sv" \
  "$root/rtl/common/rch_reset_sync.sv" "$root/rtl/common/rch_sync_2ff.sv" \
  "$root/rtl/common/rch_ring_node.sv" "$root/rtl/common/rch_sram_sp256x32.sv" \
  "$root/rtl/common/rch_mailbox_send.sv" "$root/rtl/common/rch_mailbox_receive.sv" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$root"/rtl/top/*.sv "$here/rch_top_unit_tb.sv" > "$out/build.log" 2>&1

# listed misses: tests that fail on the current design, run and reported, and named in the README's open
# items; one that passes is reported so, and the list must then lose it
misses=""

status=0
# a test named test@period runs at that clock period in ns, and one named test:seed with +seed=seed
for test in $tests; do
  period=${test#*@}
  [ "$period" = "$test" ] && period=7.5
  name=${test%@*}
  seed=${name#*:}
  [ "$seed" = "$name" ] && seed=1
  "$out/rch_top_unit_tb" +test="${name%:*}" +period_ns="$period" +seed="$seed" > "$out/$test.log" 2>&1 || true
  listed=0
  case " $misses " in *" $test "*) listed=1 ;; esac
  if grep -q "^BENCH PASS" "$out/$test.log" && ! grep -q "BENCH FAIL" "$out/$test.log"; then
    if [ $listed = 1 ]; then
      echo "PASS $test, a listed miss that now passes: take it off the list"
      status=1
    else
      echo "PASS $test"
    fi
  elif [ $listed = 1 ] && grep -q "BENCH FAIL" "$out/$test.log"; then
    echo "MISS $test, listed: $(grep -c 'BENCH FAIL' "$out/$test.log") failures (see $out/$test.log)"
  else
    echo "FAIL $test (see $out/$test.log)"
    status=1
  fi
done
exit $status
