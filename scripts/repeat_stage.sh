#!/bin/bash
# Runs one flow stage twice on the same input database, in two scratch copies of a build folder, and
# compares the stage digests of the two outputs (scripts/digest.py): the smallest repeat that shows
# whether the stage alone gives the same result at a thread count.
#   scripts/repeat_stage.sh LEVEL STAGE THREADS SCRATCH [together]
# 'together' runs the two side by side, as they run beside other work in make signoff.
set -euo pipefail
cd "$(dirname "$0")/.."
level=$1 stage=$2 threads=$3 scratch=$4 mode=${5:-apart}
case $stage in
  floorplan) input=1_synth.v; command="openroad -exit -no_init flow/floorplan.tcl" ;;
  pdn) input=2_floorplan.odb; command="openroad -exit -no_init flow/pdn.tcl" ;;
  global_place) input=3_pdn.odb; command="openroad -exit -no_init flow/global_place.tcl" ;;
  scan) input=4_global_place.odb; command="openroad -exit -no_init flow/scan.tcl" ;;
  detail_place) input=4_scan.odb; command="openroad -exit -no_init flow/detail_place.tcl" ;;
  cts) input=5_place.odb; command="openroad -exit -no_init flow/cts.tcl" ;;
  global_route) input=6_cts.odb; command="openroad -exit -no_init flow/global_route.tcl" ;;
  detail_route) input=7_global_route.odb; command="openroad -exit -no_init flow/detail_route.tcl" ;;
  extract_route) input=8_route.odb; command="env STAGE=8_route openroad -exit -no_init flow/extract.tcl" ;;
  eco_1) input="8_route.odb 8_route.spef"
    command="openroad -exit -no_init flow/clock_survey.tcl && env ROUND=1 INPUT=8_route OUTPUT=9_eco_1 openroad -exit -no_init flow/eco.tcl" ;;
  eco_2) input="9_eco_1.odb 9_eco_1.spef"
    command="env ROUND=2 INPUT=9_eco_1 OUTPUT=9_eco openroad -exit -no_init flow/eco.tcl" ;;
  final) input=9_eco.odb; command="openroad -exit -no_init flow/final.tcl" ;;
  *) echo "repeat_stage: unknown stage $stage"; exit 1 ;;
esac
for file in $input; do
  [ -f "build/$level/$file" ] || { echo "repeat_stage: build/$level/$file missing"; exit 1; }
done
run() {
  local folder=$scratch/$1/$level
  rm -rf "$scratch/$1"
  mkdir -p "$folder/reports" "$folder/logs"
  for file in $input; do cp "build/$level/$file" "$folder/"; done
  [ -f "build/$level/reports/clock_split.txt" ] && cp "build/$level/reports/clock_split.txt" "$folder/reports/"
  local start=$(date +%s)
  BUILD=$folder LEVEL=$level THREADS=$threads bash -c "$command" > "$folder/logs/$stage.log" 2>&1 \
    || { echo "repeat_stage: run $1 of $stage failed, see $folder/logs/$stage.log"; return 1; }
  for file in $input; do rm -f "$folder/$file"; done
  echo "repeat_stage: run $1 of $stage done in $(( $(date +%s) - start )) s"
}
if [ "$mode" = together ]; then
  run a & first=$!
  run b & second=$!
  wait $first && wait $second
else
  run a
  run b
fi
for name in a b; do
  THREADS=2 python3 scripts/digest.py write "$scratch/$name/$level" "$level" "$scratch/$name.digests" > /dev/null
done
python3 scripts/digest.py compare "$scratch/a.digests" "$scratch/b.digests"
