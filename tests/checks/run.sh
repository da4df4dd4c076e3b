#!/bin/bash
# usage, from the repository root: tests/checks/run.sh [case ...]
# the inputs are those of the checks (CHECK_TOP_NETLIST and so on, as in scripts/checks.mk)
set -u

out=${OUT:-build/checks/tests}
top=${CHECK_TOP_NETLIST:-build/rch_top/final.v}
pair=${CHECK_PAIR_NETLIST:-build/rch_pair/final.v}
top_spef=${CHECK_TOP_SPEF:-build/rch_top/final.spef}
pair_spef=${CHECK_PAIR_SPEF:-build/rch_pair/final.spef}
top_spef=${top_spef//%/slow}
pair_spef=${pair_spef//%/slow}
sta="sta -no_init -no_splash -exit"
cases=${*:-"timing_missing_file timing_link timing_unannotated timing_slack timing_no_stop_gate timing_gate_slack timing_reset_slack clocks_tight clocks_no_sinks reset_extra_stage reset_constant reset_no_recovery"}
mkdir -p "$out"
export TOP_NETLIST=$top PAIR_NETLIST=$pair TOP_SPEF=$top_spef PAIR_SPEF=$pair_spef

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

broken() {
  tests/checks/break_netlist.py "$1" "$pair" "$out/$2.v" || { echo "FAIL $2: netlist not edited"; return 1; }
}

for name in $cases; do
  case $name in
    timing_missing_file)
      expect_failure $name "FAIL func slow: missing file" \
        env TOP_SPEF="$out/absent.spef" OUT="$out/$name" $sta scripts/flat_timing.tcl ;;
    timing_link)
      sed 's/^module rch_pair /module rch_pair_renamed /' "$pair" > "$out/$name.v"
      expect_failure $name "FAIL func slow: link:.*module rch_pair not found" \
        env PAIR_NETLIST="$out/$name.v" OUT="$out/$name" $sta scripts/flat_timing.tcl ;;
    timing_unannotated)
      if [ ! -r "$top_spef" ]; then
        echo "FAIL $name: needs the top's SPEF, $top_spef"
        failed=$((failed + 1))
        continue
      fi
      awk '/^\*D_NET/ { nets++ } !(nets == 1 && !done) { print } /^\*END/ && nets == 1 { done = 1 }' \
        "$top_spef" > "$out/$name.spef"
      expect_failure $name "FAIL func slow: [1-9][0-9]* nets without parasitics" \
        env TOP_SPEF="$out/$name.spef" OUT="$out/$name" $sta scripts/flat_timing.tcl ;;
    timing_slack)
      sed 's/set sample_period 7.5/set sample_period 1.0/' constraints/rch_top.sdc > "$out/$name.sdc"
      expect_failure $name "FAIL func slow: sclk0 setup: [0-9]* endpoints" \
        env TOP_SDC="$out/$name.sdc" OUT="$out/$name" $sta scripts/flat_timing.tcl ;;
    timing_no_stop_gate)
      # the extraction names the gate's pins, so this case runs without parasitics
      broken stop-gate $name || { failed=$((failed + 1)); continue; }
      expect_failure $name "FAIL func slow: no stop gate on sclk0" env PAIR_NETLIST="$out/$name.v" \
        TOP_SPEF=none PAIR_SPEF=none OUT="$out/$name" $sta scripts/flat_timing.tcl ;;
    timing_gate_slack)
      gate="u_pair0/u_stop_gate.u_gate/GATE"
      { cat constraints/rch_top.sdc; echo "set_max_delay 0.01 -to [get_pins {$gate}]"; } > "$out/$name.sdc"
      expect_failure $name "FAIL func slow: stop gate u_pair0/u_stop_gate.u_gate/GATE setup: -" \
        env TOP_SDC="$out/$name.sdc" OUT="$out/$name" $sta scripts/flat_timing.tcl ;;
    timing_reset_slack)
      pins="u_pair0/u_stop_ctrl/*/RESET_B"
      { cat constraints/rch_top.sdc; echo "set_min_delay 8.0 -to [get_pins {$pins}]"; } > "$out/$name.sdc"
      expect_failure $name "FAIL func slow: reset removal: worst -" \
        env TOP_SDC="$out/$name.sdc" OUT="$out/$name" $sta scripts/flat_timing.tcl ;;
    clocks_tight)
      mkdir -p "$out/$name"
      env SCOPE=pair CORNER=slow OUT="$out/$name" $sta scripts/check_clocks.tcl > "$out/$name.measure.log" 2>&1
      sed 's/^set insertion_limit 5.1$/set insertion_limit 0.1/' scripts/check_clocks.tcl > "$out/$name.tcl"
      expect_failure $name "FAIL clocks pair slow sclk: insertion .* over 0.1 ns" \
        env OUT="$out/$name" $sta "$out/$name.tcl" ;;
    clocks_no_sinks)
      broken ring-clock $name || { failed=$((failed + 1)); continue; }
      mkdir -p "$out/$name"
      env SCOPE=pair CORNER=slow PAIR_NETLIST="$out/$name.v" OUT="$out/$name" $sta scripts/check_clocks.tcl \
        > "$out/$name.measure.log" 2>&1
      expect_failure $name "FAIL clocks pair slow rclk: no sinks" env OUT="$out/$name" $sta scripts/check_clocks.tcl ;;
    reset_extra_stage)
      broken reset-stage $name || { failed=$((failed + 1)); continue; }
      expect_failure $name "FAIL reset func: sclk0 .*: 4 stages, released in cycle 4" \
        env PAIR_NETLIST="$out/$name.v" RECOVERY=/dev/null OUT="$out/$name" $sta scripts/check_reset.tcl ;;
    reset_constant)
      broken reset-constant $name || { failed=$((failed + 1)); continue; }
      expect_failure $name "FAIL reset func: .*/RESET_B: from constant 1" \
        env PAIR_NETLIST="$out/$name.v" RECOVERY=/dev/null OUT="$out/$name" $sta scripts/check_reset.tcl ;;
    reset_no_recovery)
      expect_failure $name "FAIL reset func: no recovery report" \
        env RECOVERY="$out/absent.recovery" OUT="$out/$name" $sta scripts/check_reset.tcl ;;
    *)
      echo "FAIL $name: no such case"
      failed=$((failed + 1)) ;;
  esac

  # the joined parasitics of a case are large and not needed after it
  rm -f "$out/$name"/flat_*.spef
done

echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
