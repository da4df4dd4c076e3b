#!/bin/bash
# usage, from anywhere in the checkout: eco/init_freq/bench_gates.sh DIR [eco|release]
# the four partitions are ECO_NETLIST (default build/rch_pair_eco/final.v) or RELEASE_NETLIST
# (default build/rch_pair/final.v), the top is RTL; TESTS, PERIOD and the logs are as for bench.sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
eco=$root/eco/init_freq
dir=${1:?usage: eco/init_freq/bench_gates.sh DIR [eco|release]}
which=${2:-eco}
tests=${TESTS:-init_freq}
period=${PERIOD:-7.5}
case $which in
  eco) netlist=${ECO_NETLIST:-build/rch_pair_eco/final.v} ;;
  release) netlist=${RELEASE_NETLIST:-build/rch_pair/final.v} ;;
  *) echo "bench_gates.sh: the second argument is 'eco', 'release' or nothing"; exit 2 ;;
esac
case $netlist in /*) ;; *) netlist=$root/$netlist ;; esac
[ -f "$netlist" ] || { echo "bench_gates.sh: no netlist $netlist"; exit 1; }
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

mkdir -p "$dir"
dir=$(cd "$dir" && pwd)
src=$dir/src
rm -rf "$src" "$dir/obj"
mkdir -p "$src"

# the top's RTL and the bench, patched
cp -a "$root/rtl" "$root/tb" "$root/model" "$root/tests" "$src/" || exit 1
cd "$src" || exit 1
patch -p1 --no-backup-if-mismatch < "$eco/bench.patch" > "$dir/patch.log" 2>&1 \
  || { cat "$dir/patch.log"; echo "bench_gates.sh: bench.patch does not apply"; exit 1; }
cp tests/cases/init_freq.hex "$dir/init_freq.patch.hex"
(cd model && python3 -c "import exact; exact.init_freq_steps()") || { echo "bench_gates.sh: the model does not run"; exit 1; }
cmp -s tests/cases/init_freq.hex "$dir/init_freq.patch.hex" \
  || { echo "bench_gates.sh: tests/cases/init_freq.hex of bench.patch is not the model's"; exit 1; }

# cell models and the step flops, from the netlist. the kit's own flop models take D and CLK through the
# delayed signals of their specify blocks, which Verilator ignores, so the cells are built from the Liberty functions
python3 "$eco/cells.py" --liberty "$liberty" --skip sg13g2_slgcp_1 --out "$dir/cells.v" "$netlist" > "$dir/cells.log" \
  || { echo "bench_gates.sh: no cell models"; exit 1; }
python3 "$eco/step_flops.py" --out "$dir/step_binds.sv" "$netlist" > "$dir/step_flops.log" \
  || { echo "bench_gates.sh: the step flops are not found in $netlist"; exit 1; }

# the top as RTL, every pair as the netlist, and the unit bench's clock gate model
start=$(date +%s)
verilator --binary --timing -j 3 -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
  -Wno-ZERODLY --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --top-module rch_tb --Mdir "$dir/obj" -o rch_tb \
  tests/unit/pair/sg13g2_slgcp_1.v "$dir/cells.v" "$netlist" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  rtl/common/*.sv rtl/top/*.sv tb/rch_tb.sv "$eco/step_peek_gates.sv" "$dir/step_binds.sv" > "$dir/build.log" 2>&1 \
  || { tail -n 30 "$dir/build.log"; echo "bench_gates.sh: the bench does not build (see $dir/build.log)"; exit 1; }
echo "built the top RTL with four partitions of $netlist in $(( $(date +%s) - start )) s"

status=0
for test in $tests; do
  log=$dir/$test.log
  start=$(date +%s.%N)
  timeout 300 "$dir/obj/rch_tb" +test="$test" +verilator+seed+1 +period_ns="$period" > "$log" 2>&1
  code=$?
  seconds=$(python3 -c 'import sys; print(f"{float(sys.argv[2]) - float(sys.argv[1]):.1f}")' "$start" "$(date +%s.%N)")
  grep "^INIT_FREQ " "$log"
  if [ $code -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    echo "PASS $test ($which netlist, $period ns) in $seconds s"
  else
    echo "FAIL $test ($which netlist, $period ns) in $seconds s: $(grep -m 1 "BENCH FAIL" "$log" || echo "exit code $code, no BENCH PASS") (see $log)"
    status=1
  fi
done
exit $status
