#!/bin/bash
# usage, from the repository root after make handoff: tests/handoff/run.sh [case ...]
set -u

root=$(pwd)
handoff=${HANDOFF:-build/handoff}
out=${OUT:-$handoff/tests}
threads=${THREADS:-2}
cases=${*:-"sdc_unresolved sdc_two_ps sdc_missing_spef clocks_view_late antenna_no_cell_lef gds_count"}
openroad="openroad -exit -no_init"
mkdir -p "$out"

# a case passes when the check exits non-zero and its log holds the expected failure
passed=0
failed=0
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  if "$@" > "$out/$name.log" 2>&1; then
    echo "FAIL $name: the check passed"
    failed=$((failed + 1))
  elif grep -q -- "$pattern" "$out/$name.log"; then
    echo "PASS $name: $(grep -m 1 -- "$pattern" "$out/$name.log")"
    passed=$((passed + 1))
  else
    echo "FAIL $name: no line matches \"$pattern\", see $out/$name.log"
    failed=$((failed + 1))
  fi
}

# a hand-off folder of links to the real files, in which the case replaces one
scratch() {
  local folder=$out/$1
  rm -rf "$folder"
  mkdir -p "$folder/checks/clocks" "$folder/rch_pair"
  ln -s "$root/$handoff"/rch_pair/* "$folder/rch_pair/"
  ln -s "$root/$handoff"/checks/clocks/* "$folder/checks/clocks/"
  cp "$root/$handoff"/checks/*.project "$folder/checks/"
  echo "$folder"
}

# the constraints read back on the netlist and extraction, then compared with the project's
readback() {
  local folder=$1
  LEVEL=rch_pair MODE=func CORNER=slow STEP=readback HANDOFF=$folder THREADS=$threads $openroad scripts/handoff_sdc.tcl \
    && python3 scripts/handoff_compare.py "$folder/checks" rch_pair_func_slow
}

sdc=rch_pair_func_slow.sdc
for name in $cases; do
  case $name in
    sdc_unresolved)
      folder=$(scratch $name)
      grep -v "^#" "$handoff/checks/rch_pair_func_slow.written.sdc" \
        | sed 's/ -reference_pin \[get_pins {[^}]*}\]//' > "$folder/rch_pair/$sdc.new"
      mv "$folder/rch_pair/$sdc.new" "$folder/rch_pair/$sdc"
      expect_failure $name "^FAIL rch_pair_func_slow: .* under the hand-off copy" readback "$folder" ;;
    sdc_two_ps)
      folder=$(scratch $name)
      awk '!done && /^set_output_delay .* -max .*eb_word\[0\]/ { $2 = sprintf("%.4f", $2 + 0.002); done = 1 } { print }' \
        "$handoff/rch_pair/$sdc" > "$folder/rch_pair/$sdc.new"
      mv "$folder/rch_pair/$sdc.new" "$folder/rch_pair/$sdc"
      expect_failure $name "^FAIL rch_pair_func_slow: cclk setup outputs" readback "$folder" ;;
    sdc_missing_spef)
      folder=$(scratch $name)
      rm "$folder/rch_pair/rch_pair_slow.spef"
      expect_failure $name "^FAIL rch_pair_func_slow: missing file" readback "$folder" ;;
    clocks_view_late)
      folder=$(scratch $name)
      rm "$folder/rch_pair/rch_pair_slow.lib"
      awk '/pin\("smp_clk"\)/ { pin = 1 } pin && /max_clock_tree_path/ { late = 1 }
        late && /values\(/ { match($0, /[0-9.]+/); value = substr($0, RSTART, RLENGTH)
          sub(value, sprintf("%.5f", value + 0.05)); late = 0; pin = 0 } { print }' \
        "$handoff/rch_pair/rch_pair_slow.lib" > "$folder/rch_pair/rch_pair_slow.lib"
      mkdir -p "$folder/rch_top"
      ln -s "$root/$handoff"/rch_top/*.lib "$folder/rch_top/"
      expect_failure $name "^FAIL rch_pair slow smp_clk: the view's insertion is" python3 scripts/handoff_clocks.py check "$folder" ;;
    antenna_no_cell_lef)
      work=$handoff/work
      expect_failure $name "no antenna data for sg13g2_" python3 scripts/handoff_lef.py "$work/rch_pair.abstract.lef" \
        "$work/rch_pair.connections" /dev/null "$out/$name.lef" "$out/$name.txt" $(grep -v stdcell "$work/rch_pair.lefs") ;;
    gds_count)
      expect_failure $name "^ERROR rch_top places rch_pair 4 times, not 3" klayout -zz -r scripts/handoff_gds.py \
        -rd gds=build/rch_top/final.gds -rd design=rch_top -rd block=rch_pair -rd count=3 -rd out="$out/$name.gds" ;;
    *)
      echo "FAIL $name: unknown case"
      failed=$((failed + 1)) ;;
  esac
done

echo "hand-off check tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
