#!/bin/bash
# usage, from the repository root: tests/scan/run.sh [stage], with stage 5_place (default), 6_cts or final
set -u

root=$(pwd)
here=$root/tests/scan
out=${OUT:-$root/build/scan}
stage=${1:-5_place}
pair_netlist=${PAIR_NETLIST:-$root/build/rch_pair/$stage.v}
top_netlist=${TOP_NETLIST:-$root/build/rch_top/$stage.v}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out/rch_pair" "$out/rch_top"
rm -f "$out"/*.result "$out"/rch_*/shift_* "$out"/rch_*/groups.txt

result() {
  echo "$1 $2" > "$out/$(echo "$2" | tr ' ' '_').result"
  echo "$1 $2"
}

# the kit's models with 100 ps from clock to Q, so that a flop deeper in a zero-delay clock tree
# still samples its neighbor's old value
awk '/^module /{flop = ($2 ~ /^sg13g2_s?df/)} flop{sub(/^[ \t]*buf \(Q/, "\tbuf #0.1 (Q")} {print}' \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$out/cells.v"
if ! grep -q "buf #0.1 (Q" "$out/cells.v"; then
  echo "FAIL cell models: no flop output found to delay"
  exit 1
fi

# chains from each level's netlist, with the top's shared among four simulations
python3 "$here/trace_chains.py" --level rch_pair --out "$out/rch_pair" "$pair_netlist" \
  > "$out/rch_pair/trace.log" 2>&1 &
python3 "$here/trace_chains.py" --level rch_top --groups 4 --out "$out/rch_top" "$top_netlist" "$pair_netlist" \
  > "$out/rch_top/trace.log" 2>&1 &
wait
for level in rch_pair rch_top; do
  cat "$out/$level/trace.log"
  if grep -q "^TRACE PASS" "$out/$level/trace.log"; then
    result PASS "$level trace"
  else
    result FAIL "$level trace"
  fi
done

simulate() {
  local level=$1 index=$2 mask=$3
  local dir=$out/$level name="$level shift $index"
  local define=""
  [ "$level" = rch_top ] && define=-DTOP
  local models=""
  if grep -q "RM_IHPSG13" "$dir/shift_$index.v"; then
    for model in 1P_256x32_c2_bm_bist 1P_256x64_c2_bm_bist 2P_256x32_c2_bm_bist 1P_core_behavioral_bm_bist \
        2P_core_behavioral_bm_bist_ideal; do
      models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_$model.v"
    done
  fi
  if ! iverilog -g2005 -DFUNCTIONAL $define -s scan_shift_tb -o "$dir/shift_$index.vvp" "$here/scan_shift_tb.v" \
      "$dir/shift_$index.v" "$out/cells.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" $models \
      > "$dir/shift_$index.build.log" 2>&1; then
    tail -n 20 "$dir/shift_$index.build.log"
    result FAIL "$name (compile)"
    return
  fi
  timeout 270 vvp -n "$dir/shift_$index.vvp" +chains="$dir/chains.mem" +unload="$dir/unload.mem" +mask="$mask" \
    > "$dir/shift_$index.log" 2>&1
  grep -v "^VCD\|finish called" "$dir/shift_$index.log" | sed "s/^/$level: /"
  if grep -q "^SCAN PASS" "$dir/shift_$index.log" && ! grep -q "SCAN FAIL" "$dir/shift_$index.log"; then
    result PASS "$name"
  else
    result FAIL "$name"
  fi
}
export -f simulate result
export out here kit

# three simulations at a time
for level in rch_pair rch_top; do
  [ -f "$out/$level/groups.txt" ] && sed "s/^/$level /" "$out/$level/groups.txt"
done | xargs -r -P 3 -L 1 bash -c 'simulate "$@"' _

# every level needs its trace and at least one simulation, the top four
expected=$(( 2 + 1 + 4 ))
passed=$(grep -l "^PASS" "$out"/*.result 2>/dev/null | wc -l)
failed=$(grep -l "^FAIL" "$out"/*.result 2>/dev/null | wc -l)
echo "scan ($stage): $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq "$expected" ]
