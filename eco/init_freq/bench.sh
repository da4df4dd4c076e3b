#!/bin/bash
# usage, from anywhere in the checkout: eco/init_freq/bench.sh DIR [unpatched]
# rtl.patch is applied unless the RTL holds it already or 'unpatched' is given
# TESTS="init_freq workload ..." runs those tests on the same build; logs are DIR/build.log and DIR/TEST.log
# PERIOD=6.667 runs them at another period than 7.5 ns
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
eco=$root/eco/init_freq
dir=${1:?usage: eco/init_freq/bench.sh DIR [unpatched]}
rtl=${2:-patched}
tests=${TESTS:-init_freq}
period=${PERIOD:-7.5}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
[ "$rtl" = patched ] || [ "$rtl" = unpatched ] || { echo "bench.sh: the second argument is 'unpatched' or nothing"; exit 2; }

mkdir -p "$dir"
dir=$(cd "$dir" && pwd)
src=$dir/src
rm -rf "$src" "$dir/obj"
mkdir -p "$src"
# a copy of the RTL, with rtl.patch where it lacks it, and the bench
cp -a "$root/rtl" "$root/tb" "$root/model" "$root/tests" "$src/" || exit 1
cd "$src" || exit 1
if [ "$rtl" = patched ] && patch -p1 -R -s -f --dry-run < "$eco/rtl.patch" > /dev/null 2>&1; then
  echo "the RTL holds rtl.patch already" > "$dir/patch.log"
elif [ "$rtl" = patched ]; then
  patch -p1 --no-backup-if-mismatch < "$eco/rtl.patch" > "$dir/patch.log" 2>&1 || { cat "$dir/patch.log"; echo "bench.sh: rtl.patch does not apply"; exit 1; }
fi
patch -p1 --no-backup-if-mismatch < "$eco/bench.patch" >> "$dir/patch.log" 2>&1 || { cat "$dir/patch.log"; echo "bench.sh: bench.patch does not apply"; exit 1; }

# the bench's reference steps must be the model's
cp tests/cases/init_freq.hex "$dir/init_freq.patch.hex"
(cd model && python3 -c "import exact; exact.init_freq_steps()") || { echo "bench.sh: the model does not run"; exit 1; }
cmp -s tests/cases/init_freq.hex "$dir/init_freq.patch.hex" || { echo "bench.sh: tests/cases/init_freq.hex of bench.patch is not the model's"; exit 1; }

# the step registers are seen through tb/rch_tb_step_peek.sv, which the sign-off bench leaves out
start=$(date +%s)
verilator --binary --timing -j 3 -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
  -Wno-ZERODLY --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --top-module rch_tb --Mdir "$dir/obj" -o rch_tb \
  tests/unit/pair/sg13g2_slgcp_1.v \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  rtl/common/*.sv rtl/pair/*.sv rtl/top/*.sv tb/rch_tb.sv tb/rch_tb_step_peek.sv > "$dir/build.log" 2>&1 \
  || { tail -n 30 "$dir/build.log"; echo "bench.sh: the bench does not build (see $dir/build.log)"; exit 1; }
echo "built the $rtl RTL with bench.patch in $(( $(date +%s) - start )) s"

status=0
for test in $tests; do
  log=$dir/$test.log
  start=$(date +%s.%N)
  timeout 300 "$dir/obj/rch_tb" +test="$test" +verilator+seed+1 +period_ns="$period" > "$log" 2>&1
  code=$?
  seconds=$(python3 -c 'import sys; print(f"{float(sys.argv[2]) - float(sys.argv[1]):.1f}")' "$start" "$(date +%s.%N)")
  grep "^INIT_FREQ " "$log"
  if [ $code -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    echo "PASS $test ($rtl RTL, $period ns) in $seconds s"
  else
    echo "FAIL $test ($rtl RTL, $period ns) in $seconds s: $(grep -m 1 "BENCH FAIL" "$log" || echo "exit code $code, no BENCH PASS") (see $log)"
    status=1
  fi
done
exit $status
