# flat timing, clock trees and reset release across both levels, from the finished databases
.PHONY: checks check-flat-timing check-clocks check-reset test-checks

CHECKS ?= build/checks
STA := sta -no_init -no_splash -exit
CHECK_TOP_NETLIST ?= build/rch_top/final.v
CHECK_PAIR_NETLIST ?= build/rch_pair/final.v
# each corner reads the nominal extraction scaled as sign-off scales it (% stands for the corner)
CHECK_TOP_SPEF ?= $(CHECKS)/rch_top_%.spef
CHECK_PAIR_SPEF ?= $(CHECKS)/rch_pair_%.spef
CHECK_SCALED ?= $(foreach level,rch_top rch_pair,$(foreach corner,slow fast,$(CHECKS)/$(level)_$(corner).spef))
cap_scale_slow := 1.12
cap_scale_fast := 0.88
CHECK_INPUTS = OUT=$(CHECKS) TOP_NETLIST=$(CHECK_TOP_NETLIST) PAIR_NETLIST=$(CHECK_PAIR_NETLIST)

# a session passes when its tool exits cleanly and its log ends on PASS
# every session runs, and the target fails after the last if any of them failed
define check_session
	log=$(CHECKS)/logs/$(1).log; \
	  $(2) > $$log 2>&1 && tail -n 1 $$log | grep -q "^PASS" || status=1; \
	  $(3) \
	  grep -h "^PASS\|^FAIL" $$log || echo "FAIL $(1): no verdict, see $$log"
endef

$(CHECKS)/rch_top_%.spef: build/rch_top/final.spef flow/scale_spef.py
	@mkdir -p $(CHECKS)
	python3 flow/scale_spef.py $< $@ $(cap_scale_$*)
$(CHECKS)/rch_pair_%.spef: build/rch_pair/final.spef flow/scale_spef.py
	@mkdir -p $(CHECKS)
	python3 flow/scale_spef.py $< $@ $(cap_scale_$*)

checks:
	@status=0; \
	for target in check-flat-timing check-clocks check-reset; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

check-flat-timing: $(CHECK_SCALED)
	@mkdir -p $(CHECKS)/logs
	@status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    $(call check_session,flat_$${mode}_$${corner},MODE=$$mode CORNER=$$corner $(CHECK_INPUTS) \
	      TOP_SPEF=$(subst %,$${corner},$(CHECK_TOP_SPEF)) PAIR_SPEF=$(subst %,$${corner},$(CHECK_PAIR_SPEF)) \
	      $(STA) scripts/flat_timing.tcl,cat $(CHECKS)/flat_$${mode}_$${corner}.summary 2>/dev/null;); \
	  done; \
	done; \
	exit $$status

# each scope and corner is measured in its own session, then one table gives the verdict
check-clocks: $(CHECK_SCALED)
	@mkdir -p $(CHECKS)/logs
	@rm -f $(CHECKS)/clocks_*.rows
	@for scope in flat pair; do \
	  for corner in slow fast; do \
	    SCOPE=$$scope CORNER=$$corner $(CHECK_INPUTS) \
	      TOP_SPEF=$(subst %,$${corner},$(CHECK_TOP_SPEF)) PAIR_SPEF=$(subst %,$${corner},$(CHECK_PAIR_SPEF)) \
	      $(STA) scripts/check_clocks.tcl > $(CHECKS)/logs/clocks_$${scope}_$${corner}.log 2>&1 \
	      || grep -h "^FAIL" $(CHECKS)/logs/clocks_$${scope}_$${corner}.log \
	      || tail -n 5 $(CHECKS)/logs/clocks_$${scope}_$${corner}.log; \
	  done; \
	done
	@OUT=$(CHECKS) $(STA) scripts/check_clocks.tcl | tee $(CHECKS)/logs/clocks.log; \
	  tail -n 1 $(CHECKS)/logs/clocks.log | grep -q "^PASS"

# the recovery figures come from the flat timing at the slow corner
check-reset:
	@mkdir -p $(CHECKS)/logs
	@status=0; \
	for mode in func shift; do \
	  $(call check_session,reset_$$mode,MODE=$$mode $(CHECK_INPUTS) $(STA) scripts/check_reset.tcl,grep -v "^PASS\|^FAIL" $$log;); \
	done; \
	exit $$status

# each check fails on a broken copy of its inputs
test-checks:
	OUT=$(CHECKS)/tests CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) CHECK_PAIR_NETLIST=$(CHECK_PAIR_NETLIST) \
	  CHECK_TOP_SPEF=$(CHECK_TOP_SPEF) CHECK_PAIR_SPEF=$(CHECK_PAIR_SPEF) tests/checks/run.sh
