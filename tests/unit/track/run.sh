#!/bin/sh
# usage: run.sh [OUTPUT_FOLDER]; DETECTOR may name other rch_npml and rch_error sources
set -e
export PYTHONDONTWRITEBYTECODE=1
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-$root/build/unit/track}
rtl=$root/rtl/pair
detector=${DETECTOR:-"$rtl/rch_npml.sv $rtl/rch_error.sv"}
mkdir -p "$out"

python3 "$here/make_vectors.py" --out "$out/restored" --seed 11 --noise 0.7
python3 "$here/make_vectors.py" --out "$out/initial" --seed 12 --noise 1.0 --restart-initial

# lock detector: restart onto the initial values 0.45% above 0.98, compared in every strobe
python3 "$here/make_vectors.py" --out "$out/lock" --seed 33 --noise 0.3 --rate 0.98441 --restart-initial --exact

TMPDIR=/tmp verilator --binary --timing -j 2 -Wno-fatal --top-module tb_rch_track -Mdir "$out/obj" -o tb \
  "$here/tb_rch_track.sv" $detector "$rtl/rch_fir2d.sv" "$rtl/rch_interp.sv" \
  "$rtl/rch_timing_loop.sv" "$rtl/rch_lms.sv" "$rtl/rch_track.sv" > "$out/build.log" 2>&1

status=0
for case in restored initial lock; do
  exact=0
  [ "$case" = lock ] && exact=1
  "$out/obj/tb" +vectors="$out/$case" +exact=$exact > "$out/$case.log" 2>&1 || true
  grep -E "^(powerup|restart|state|BENCH)" "$out/$case.log" || true
  grep -q "^BENCH PASS" "$out/$case.log" || status=1
done
exit $status
