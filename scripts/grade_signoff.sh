#!/bin/bash
# a speed grade from its RTL to GDS at both levels, its sign-off, the own checks and its hand-off
set -u
cd "$(dirname "$0")/.."
grade=${GRADE:?GRADE is not set}
threads=${THREADS:?THREADS is not set}
out=build/signoff_flow_g$grade
root=build/grade_${grade}_root
mkdir -p "$out"
rm -f "$out"/*.result

step() {
  local name=$1
  shift
  local start=$(date +%s)
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS $name ($(( $(date +%s) - start )) s)" > "$out/$name.result"
  else
    echo "FAIL $name ($(( $(date +%s) - start )) s)" > "$out/$name.result"
  fi
  cat "$out/$name.result"
}

verdict() {
  "$@" | tee /dev/stderr | tail -n 1 | grep -Eq "^SIGNOFF (PASS|OPEN)"
}

SOURCE_COMMIT=$(git rev-parse HEAD)
if [ -n "$(git status --porcelain)" ]; then
  SOURCE_COMMIT=$SOURCE_COMMIT-dirty
fi
export SOURCE_COMMIT

record=()
if [ "${RECORD:-0}" = 1 ]; then
  record=(--record)
fi

period=$(python3 -c "import json; print(json.load(open('designs/rch_pair_g$grade.json'))['clocks'][0]['period_ns'])" 2>/dev/null) \
  || { echo "grade_signoff.sh: no period in designs/rch_pair_g$grade.json"; exit 1; }
grade_make=(make GRADE=$grade THREADS=$threads)

# the grade's copy of the sources, then both levels; the partition's sign-off and the change's bench at
# the grade's period run beside the top's flow
step source "${grade_make[@]}" grade-source-$grade
step flow_pair "${grade_make[@]}" LEVEL=rch_pair final views picture-final
step flow_top "${grade_make[@]}" LEVEL=rch_top final picture-final &
step floorplan_pair "${grade_make[@]}" LEVEL=rch_pair check-floorplan FLOORPLAN_STAGE=final -o build/rch_pair_g$grade/final.odb
step init_freq_rtl env PERIOD=$period eco/init_freq/bench.sh build/grade_${grade}_bench/rtl
step init_freq_gates env PERIOD=$period ECO_NETLIST=build/rch_pair_g$grade/final.v \
  eco/init_freq/bench_gates.sh build/grade_${grade}_bench/gates eco
step signoff_pair verdict signoff run signoff/rch_pair_g$grade.toml -j $threads "${record[@]}"
wait

# stage digests of both levels; DIGESTS=folder compares them with a run's committed ones
for level in rch_pair rch_top; do
  if [ -n "${DIGESTS:-}" ]; then
    step digests_$level "${grade_make[@]}" LEVEL=$level digest-compare DIGESTS="$DIGESTS"
  else
    step digests_$level "${grade_make[@]}" LEVEL=$level digest
  fi
done
step floorplan_top "${grade_make[@]}" LEVEL=rch_top check-floorplan FLOORPLAN_STAGE=final -o build/rch_top_g$grade/final.odb

# the top's sign-off beside the own checks, which run in a copy whose build folder holds the grade
step signoff_top verdict signoff run signoff/rch_top_g$grade.toml -j $threads "${record[@]}" &
step root make grade-root GRADE_ROOT_OF=$grade
step checks make -C $root GRADE=$grade THREADS=$threads checks
step classes make grade-classes GRADE_ROOT_OF=$grade THREADS=$threads
step handoff make -C $root GRADE=$grade THREADS=$threads handoff
step scan bash -c "cd $root && tests/scan/run.sh final"
step xcheck bash -c "cd $root && tests/xcheck/run.sh final"
wait

failed=$(grep -l "^FAIL" "$out"/*.result | wc -l)
passed=$(grep -l "^PASS" "$out"/*.result | wc -l)
echo "signoff flow, grade $grade: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
