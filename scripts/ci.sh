#!/bin/bash
# every check that runs on each landing; one line per step and a closing count
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local start=$(date +%s)
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name ($(( $(date +%s) - start )) s)"
    tail -n 30 "build/ci/$name.log"
  fi
}

# a sign-off verdict other than PASS, OPEN or PARTIAL fails the step
verdict() {
  "$@" | tee /dev/stderr | tail -n 1 | grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)"
}

step lock signoff lock
step model make model-check
step unit_detector tests/unit/detector/run.sh
step unit_track tests/unit/track/run.sh
step unit_pair tests/unit/pair/run.sh
step unit_top tests/unit/top/run.sh
step bench_top verdict signoff run signoff/rch_top.toml --only lock,design,bench,mutants -j 4 --out build/signoff/ci_top_bench
step bench_pair verdict signoff run signoff/rch_pair.toml --only lock,design,bench,mutants -j 4 --out build/signoff/ci_pair_bench
step place_pair make ci-place
step early_pair verdict signoff run signoff/rch_pair.toml --early build/rch_pair/5_place.odb --out build/signoff/ci_pair_early
step early_top verdict signoff run signoff/rch_top.toml --early build/rch_top/1_synth.v --out build/signoff/ci_top_early
step floorplan_pair make LEVEL=rch_pair check-floorplan

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
