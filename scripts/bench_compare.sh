#!/bin/bash
# usage, from anywhere in the checkout: scripts/bench_compare.sh BEFORE AFTER [DIR]
# runs the sign-off runs and test=init_freq of two commits' benches on the RTL with the change of eco/init_freq (scripts/bench_runs.sh,
# PERIOD as there, 7.5 ns by default) and compares their logs line by line (scripts/bench_compare.py)
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
before=${1:?usage: scripts/bench_compare.sh BEFORE AFTER [DIR]}
after=${2:?usage: scripts/bench_compare.sh BEFORE AFTER [DIR]}
dir=${3:-$root/build/bench_compare}
mkdir -p "$dir"

# both benches side by side, three threads each
"$root/scripts/bench_runs.sh" "$before" "$dir/before" > "$dir/before.txt" 2>&1 &
first=$!
"$root/scripts/bench_runs.sh" "$after" "$dir/after" > "$dir/after.txt" 2>&1 &
second=$!
wait $first
before_status=$?
wait $second
after_status=$?
for side in before after; do
  echo "$side: $(head -n 1 "$dir/$side.txt")"
  grep -E "^(PASS|FAIL|bench_runs.sh)" "$dir/$side.txt" | sed "s/^/  /"
done
[ $before_status -eq 0 ] && [ $after_status -eq 0 ] || echo "bench_compare.sh: a bench did not pass every run"

# every run that both were given, whether it passed or not
runs=$(python3 -c 'import json, sys; print(" ".join(p.removeprefix("+test=") for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
  "$root/designs/rch_top.json") || { echo "COMPARE FAIL cannot read the runs of designs/rch_top.json"; exit 1; }
python3 "$root/scripts/bench_compare.py" "$dir/before/runs" "$dir/after/runs" ${TESTS:-$runs init_freq}
status=$?
[ $before_status -eq 0 ] && [ $after_status -eq 0 ] && [ $status -eq 0 ]
