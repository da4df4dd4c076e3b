#!/bin/bash
# usage, from anywhere in the checkout: scripts/bench_runs.sh COMMIT DIR, or with COMMIT worktree for the
# files as they stand; PERIOD=6.667 runs at another period than 7.5 ns, TESTS names the runs
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
commit=${1:?usage: scripts/bench_runs.sh COMMIT DIR}
dir=${2:?usage: scripts/bench_runs.sh COMMIT DIR}
period=${PERIOD:-7.5}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
entries="rtl tb model tests eco"

mkdir -p "$dir"
dir=$(cd "$dir" && pwd)
tree=$dir/tree
rm -rf "$tree" "$dir/obj" "$dir/init_freq" "$dir/runs"
mkdir -p "$tree" "$dir/runs"

# the commit's sources, or the working tree's
if [ "$commit" = worktree ]; then
  (cd "$root" && cp -a $entries "$tree/") || exit 1
  echo "sources: working tree on $(git -C "$root" rev-parse --short HEAD)" > "$dir/commit.txt"
else
  git -C "$root" rev-parse --verify -q "$commit^{commit}" > /dev/null || { echo "bench_runs.sh: no commit $commit"; exit 1; }
  git -C "$root" archive "$commit" $entries | tar -x -C "$tree" || exit 1
  echo "sources: commit $(git -C "$root" rev-parse --short "$commit")" > "$dir/commit.txt"
fi
cat "$dir/commit.txt"

# the sign-off runs, from the design's list, on the RTL with the change of eco/init_freq (applied where the
# commit's RTL lacks it) and the bench with its test of INIT_FREQ
runs=$(python3 -c 'import json, sys; print(" ".join(p.removeprefix("+test=") for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
  "$root/designs/rch_top.json") || { echo "bench_runs.sh: cannot read the runs of designs/rch_top.json"; exit 1; }
tests=${TESTS:-$runs init_freq}
copy=$dir/copy
rm -rf "$copy"
mkdir -p "$copy/tests"
cp -r "$tree/rtl" "$tree/tb" "$tree/model" "$copy/" && cp -r "$tree/tests/cases" "$copy/tests/" || exit 1
for patch in "$tree"/eco/init_freq/*.patch; do
  if [ "$(basename "$patch")" = rtl.patch ] && patch -s -f -R -p1 --dry-run -d "$copy" < "$patch" > /dev/null 2>&1; then
    continue
  fi
  patch -s -p1 -d "$copy" < "$patch" > "$dir/patch.log" 2>&1 || { cat "$dir/patch.log"; echo "bench_runs.sh: $patch does not apply"; exit 1; }
done

# the sign-off bench, which leaves out the view into the design
start=$(date +%s)
cd "$copy" || exit 1
verilator --binary --timing -j 3 -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
  -Wno-ZERODLY --timescale 1ns/1ps -DFUNCTIONAL --top-module rch_tb --Mdir "$dir/obj" -o rch_tb \
  "$tree/tests/unit/pair/sg13g2_slgcp_1.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  rtl/common/*.sv rtl/pair/*.sv rtl/top/*.sv tb/rch_tb.sv > "$dir/build.log" 2>&1 \
  || { tail -n 30 "$dir/build.log"; echo "bench_runs.sh: the bench does not build (see $dir/build.log)"; exit 1; }
echo "built in $(( $(date +%s) - start )) s"

# each run as sign-off runs it, with the period last; test=init_freq from the commit's own script
status=0
for test in $tests; do
  log=$dir/runs/$test.log
  if [ "$test" = init_freq ]; then
    PERIOD=$period TESTS=init_freq "$tree/eco/init_freq/bench.sh" "$dir/init_freq" > "$dir/init_freq.txt" 2>&1
    code=$?
    cp "$dir/init_freq/init_freq.log" "$log" 2> /dev/null || { tail -n 5 "$dir/init_freq.txt"; code=1; }
  else
    timeout 120 "$dir/obj/rch_tb" +test="$test" +verilator+seed+1 +period_ns="$period" > "$log" 2>&1
    code=$?
  fi
  if [ $code -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    echo "PASS $test at $period ns"
  else
    echo "FAIL $test at $period ns: $(grep -m 1 "BENCH FAIL" "$log" 2> /dev/null || echo "exit code $code, no BENCH PASS") (see $log)"
    status=1
  fi
  grep "^FIGURE " "$log" 2> /dev/null | sed "s/^/  /"
done
exit $status
