# speed grade 150: release 1.1's sources, every change of eco/init_freq applied, then the grade's own
# patches from grade/150 in name order
.PHONY: grade-source-150

GRADE_PATCHES_150 := $(ECO_PATCHES) $(sort $(wildcard grade/150/*.patch))
build/grade_150/stamp: $(GRADE_PATCHES_150) $(ECO_COPIED) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
build/grade_150/applied: build/grade_150/stamp
	$(call patched_copy,build/grade_150,$(GRADE_PATCHES_150))
grade-source-150: build/grade_150/applied

# flat timing of both levels of the grade at global route, before either is routed: netlists and
# parasitics estimated from the global routes of each level, corner by corner
.PHONY: grade-stage-checks
GRADE_STAGE ?= 7_global_route
GRADE_CHECKS := build/checks_g150_$(GRADE_STAGE)
grade-stage-checks:
	@mkdir -p $(GRADE_CHECKS)/logs
	for level in rch_pair rch_top; do \
	  for corner in slow fast; do \
	    LEVEL=$$level BUILD=build/$${level}_g150 GRADE=150 STAGE=$(GRADE_STAGE) BLOCK_VIEW_FOLDER=views_$(GRADE_STAGE) CORNER=$$corner OUT=$(GRADE_CHECKS)/stage \
	      $(OPENROAD) scripts/stage_parasitics.tcl > $(GRADE_CHECKS)/logs/stage_$${level}_$$corner.log 2>&1 \
	      || { tail -n 20 $(GRADE_CHECKS)/logs/stage_$${level}_$$corner.log; exit 1; }; \
	  done; \
	done
	$(MAKE) --no-print-directory check-flat-timing GRADE=150 CHECKS=$(GRADE_CHECKS) CHECK_SCALED= \
	  CHECK_TOP_NETLIST=$(GRADE_CHECKS)/stage/rch_top.v CHECK_PAIR_NETLIST=$(GRADE_CHECKS)/stage/rch_pair.v \
	  CHECK_TOP_SPEF=$(GRADE_CHECKS)/stage/rch_top_%.spef CHECK_PAIR_SPEF=$(GRADE_CHECKS)/stage/rch_pair_%.spef
