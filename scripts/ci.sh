#!/bin/bash
# every check that runs on each landing; one line per step and a closing count
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.result

# a step's log and verdict go to build/ci, so that steps can run side by side
step() {
  local name=$1
  shift
  local start=$(date +%s)
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "PASS $name ($(( $(date +%s) - start )) s)" > "build/ci/$name.result"
  else
    echo "FAIL $name ($(( $(date +%s) - start )) s)" > "build/ci/$name.result"
  fi
  cat "build/ci/$name.result"
}

# a sign-off verdict other than PASS, OPEN or PARTIAL fails the step
verdict() {
  "$@" | tee /dev/stderr | tail -n 1 | grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)"
}

step lock signoff lock
step model make model-check
step reset_trace python3 model/reset_trace.py --step 0
# the model's restarts onto the initial values take about five minutes on four processes, beside the rest
step initial_restart python3 model/initial_restart.py &
# about 3,000 single-track restarts onto the initial values, about eight minutes on four processes
step lock_stress python3 model/lock_stress.py &
step digest tests/digest/run.sh
step unit_detector tests/unit/detector/run.sh
step unit_track tests/unit/track/run.sh
step unit_pair tests/unit/pair/run.sh
step unit_top tests/unit/top/run.sh
step coverage scripts/coverage.sh

# the two bench and mutant runs take 4 cores each and the partition flow 6, side by side
step bench_top verdict signoff run signoff/rch_top.toml --only lock,design,bench,mutants -j 4 --out build/signoff/ci_top_bench &
step bench_pair verdict signoff run signoff/rch_pair.toml --only lock,design,bench,mutants -j 4 --out build/signoff/ci_pair_bench &
(
  step place_pair make ci-place THREADS=6
  step early_pair verdict signoff run signoff/rch_pair.toml --early build/rch_pair/5_place.odb --out build/signoff/ci_pair_early
  step early_top verdict signoff run signoff/rch_top.toml --early build/rch_top/1_synth.v --out build/signoff/ci_top_early
  step floorplan_pair make LEVEL=rch_pair check-floorplan THREADS=6
  step synth_grade_150 bash -c 'make GRADE=150 LEVEL=rch_pair synth && make GRADE=150 LEVEL=rch_top synth'
  step early_pair_g150 verdict signoff run signoff/rch_pair_g150.toml --early build/rch_pair_g150/1_synth.v --out build/signoff/ci_pair_g150_early
  step early_top_g150 verdict signoff run signoff/rch_top_g150.toml --early build/rch_top_g150/1_synth.v --out build/signoff/ci_top_g150_early
) &
wait

failed=$(grep -l "^FAIL" build/ci/*.result | wc -l)
passed=$(grep -l "^PASS" build/ci/*.result | wc -l)
for result in $(grep -l "^FAIL" build/ci/*.result); do
  name=$(basename "$result" .result)
  echo "---- $name"
  tail -n 30 "build/ci/$name.log"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 20 ]
