#!/bin/bash
# both levels from their RTL to GDS, then the sign-off command on each and the checks that it does not make
set -u
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
out=build/signoff_flow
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

# the verdict is the command's last line; OPEN means that every miss is listed as pending
verdict() {
  "$@" | tee /dev/stderr | tail -n 1 | grep -Eq "^SIGNOFF (PASS|OPEN)"
}

# the commit that this run builds, named before a recording run rewrites runs/signoff.csv, for the
# hand-off manifest
SOURCE_COMMIT=$(git rev-parse HEAD)
if [ -n "$(git status --porcelain)" ]; then
  SOURCE_COMMIT=$SOURCE_COMMIT-dirty
fi
export SOURCE_COMMIT

# RECORD=1 writes the run's figures to runs/signoff.csv, for a run that is to be committed
record=()
if [ "${RECORD:-0}" = 1 ]; then
  record=(--record)
fi

# steps that read only finished databases run beside the next flow. Two sign-off runs never overlap,
# since each one records into the same file
step flow_pair make LEVEL=rch_pair THREADS=$threads final views picture-final
step flow_top make LEVEL=rch_top THREADS=$threads final picture-final &
step floorplan_pair make LEVEL=rch_pair THREADS=$threads check-floorplan FLOORPLAN_STAGE=final
step init_freq_rtl eco/init_freq/bench.sh build/init_freq_bench/rtl
step init_freq_gates eco/init_freq/bench_gates.sh build/init_freq_bench/gates release
step signoff_pair verdict signoff run signoff/rch_pair.toml -j $threads "${record[@]}"
wait
step floorplan_top make LEVEL=rch_top THREADS=$threads check-floorplan FLOORPLAN_STAGE=final

# the stage digests of both levels; DIGESTS=folder compares them with a run's committed ones
for level in rch_pair rch_top; do
  if [ -n "${DIGESTS:-}" ]; then
    step digests_$level make LEVEL=$level THREADS=$threads digest-compare DIGESTS="$DIGESTS"
  else
    step digests_$level make LEVEL=$level THREADS=$threads digest
  fi
done
step signoff_top verdict signoff run signoff/rch_top.toml -j $threads "${record[@]}" &
step checks make checks
step handoff make THREADS=$threads handoff
step scan tests/scan/run.sh final
step xcheck tests/xcheck/run.sh final
wait

failed=$(grep -l "^FAIL" "$out"/*.result | wc -l)
passed=$(grep -l "^PASS" "$out"/*.result | wc -l)
echo "signoff flow: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
