# speed grade 150: the sources with the bench's test of INIT_FREQ (eco/init_freq/bench.patch), then the
# grade's own patches from grade/150 in name order
.PHONY: grade-source-150

# the grade's own thread count, at which every build whose figures it records is made
GRADE_THREADS := 8

GRADE_COPIED := $(sort $(wildcard rtl/*/*.sv) $(wildcard tb/*) $(wildcard model/*.py) $(wildcard tests/cases/*/*))
GRADE_PATCHES_150 := eco/init_freq/bench.patch $(sort $(wildcard grade/150/*.patch))
build/grade_150/stamp: $(GRADE_PATCHES_150) $(GRADE_COPIED) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
build/grade_150/applied: build/grade_150/stamp
	$(call patched_copy,build/grade_150,$(GRADE_PATCHES_150))
grade-source-150: build/grade_150/applied

# flat timing of both levels of the grade at global route, before either is routed: netlists and
# parasitics estimated from the global routes of each level, corner by corner, and the worst path of
# each class at slow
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
	MODE=func CORNER=slow GRADE=150 OUT=$(GRADE_CHECKS) TOP_NETLIST=$(GRADE_CHECKS)/stage/rch_top.v \
	  PAIR_NETLIST=$(GRADE_CHECKS)/stage/rch_pair.v TOP_SPEF=$(GRADE_CHECKS)/stage/rch_top_slow.spef \
	  PAIR_SPEF=$(GRADE_CHECKS)/stage/rch_pair_slow.spef $(STA) scripts/class_paths.tcl \
	  > $(GRADE_CHECKS)/logs/classes_func_slow.log 2>&1 || { tail -n 20 $(GRADE_CHECKS)/logs/classes_func_slow.log; exit 1; }
	grep -v "^Warning" $(GRADE_CHECKS)/logs/classes_func_slow.log
	for level in rch_pair rch_top; do \
	  LEVEL=$$level BUILD=build/$${level}_g150 GRADE=150 STAGE=$(GRADE_STAGE) BLOCK_VIEW_FOLDER=views_$(GRADE_STAGE) MODE=func \
	    OUT=$(GRADE_CHECKS) $(OPENROAD) scripts/class_paths.tcl > $(GRADE_CHECKS)/logs/classes_$$level.log 2>&1 \
	    || { tail -n 20 $(GRADE_CHECKS)/logs/classes_$$level.log; exit 1; }; \
	  grep -v "^\[\|^Warning\|^OpenROAD\|^Features\|^This program\|^Components" $(GRADE_CHECKS)/logs/classes_$$level.log; \
	done

# pictures of both levels at global route, the useful-skew buffers ringed
.PHONY: grade-pictures
grade-pictures:
	for level in rch_pair rch_top; do \
	  build=build/$${level}_g150; \
	  LEVEL=$$level BUILD=$$build GRADE=150 BLOCK_VIEW_FOLDER=views_$(GRADE_STAGE) DATABASE=$$build/$(GRADE_STAGE).odb \
	    $(OPENROAD) flow/picture.tcl > $$build/logs/picture_$(GRADE_STAGE).log 2>&1 || exit 1; \
	  awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } inside && $$1 == "-" && $$2 ~ /^skew_/ { for (i = 3; i < NF; i++) if ($$i == "(") { print $$2, $$3, $$(i + 1) / 1000, $$(i + 2) / 1000; break } }' \
	    $$build/picture.def > $$build/skew_cells.txt; \
	  echo "$$level: $$(wc -l < $$build/skew_cells.txt) useful-skew buffers"; \
	  klayout -zz -r scripts/picture.py -rd def_file=$$build/picture.def -rd lefs=$$build/picture.lefs \
	    -rd cells=$$build/skew_cells.txt -rd width=1600 -rd png=$$build/$${level}_$(GRADE_STAGE).png > /dev/null 2>&1 || exit 1; \
	done
	klayout -zz -r scripts/unit_picture.py -rd def_file=build/rch_top_g150/picture.def -rd lefs=build/rch_top_g150/picture.lefs \
	  -rd png=build/rch_top_g150/rch_top_units.png > /dev/null 2>&1

# the own checks of make checks on the grade's routed levels, each extraction scaled per corner first
.PHONY: grade-checks
GRADE_FINAL_CHECKS := build/checks_g150
grade-checks:
	@mkdir -p $(GRADE_FINAL_CHECKS)
	for level in rch_top rch_pair; do \
	  python3 flow/scale_spef.py build/$${level}_g150/final.spef $(GRADE_FINAL_CHECKS)/$${level}_slow.spef $(cap_scale_slow) || exit 1; \
	  python3 flow/scale_spef.py build/$${level}_g150/final.spef $(GRADE_FINAL_CHECKS)/$${level}_fast.spef $(cap_scale_fast) || exit 1; \
	done
	$(MAKE) --no-print-directory checks GRADE=150 CHECKS=$(GRADE_FINAL_CHECKS) CHECK_SCALED= \
	  CHECK_TOP_NETLIST=build/rch_top_g150/final.v CHECK_PAIR_NETLIST=build/rch_pair_g150/final.v \
	  CHECK_TOP_SPEF=$(GRADE_FINAL_CHECKS)/rch_top_%.spef CHECK_PAIR_SPEF=$(GRADE_FINAL_CHECKS)/rch_pair_%.spef

# a copy of the checkout whose build folder holds a grade's levels under the released names, so that
# the own checks and the hand-off read them as they read the release's
.PHONY: grade-root
GRADE_ROOT_OF ?= 150
GRADE_ROOT := build/grade_$(GRADE_ROOT_OF)_root
GRADE_ROOT_ENTRIES := Makefile constraints designs doc eco flow grade model rtl runs scripts signoff tb tests .git
grade-root:
	rm -rf $(GRADE_ROOT)
	mkdir -p $(GRADE_ROOT)/build
	for entry in $(GRADE_ROOT_ENTRIES); do ln -s $(CURDIR)/$$entry $(GRADE_ROOT)/$$entry; done
	for level in rch_pair rch_top; do \
	  ln -s $(CURDIR)/build/$${level}_g$(GRADE_ROOT_OF) $(GRADE_ROOT)/build/$$level; \
	  ln -s $(CURDIR)/build/$${level}_g$(GRADE_ROOT_OF) $(GRADE_ROOT)/build/$${level}_g$(GRADE_ROOT_OF); \
	done
	ln -s $(CURDIR)/build/grade_$(GRADE_ROOT_OF) $(GRADE_ROOT)/build/grade_$(GRADE_ROOT_OF)

# the worst setup path (slow) and hold path (fast) of each class of paths on the grade's final
# extraction, scaled per corner by make checks in the grade's copy: each level alone and both flat
.PHONY: grade-classes
GRADE_CLASSES := $(GRADE_ROOT)/build/classes
GRADE_SCALED := $(GRADE_ROOT)/build/checks
grade-classes:
	@mkdir -p $(GRADE_CLASSES)/logs
	@for level in rch_pair rch_top; do \
	  for corner in slow fast; do \
	    delay=$$([ $$corner = slow ] && echo max || echo min); \
	    LEVEL=$$level BUILD=build/$${level}_g$(GRADE_ROOT_OF) GRADE=$(GRADE_ROOT_OF) BLOCK_VIEW_FOLDER=views STAGE=final \
	      SPEF=$(GRADE_SCALED)/$${level}_$$corner.spef CORNER=$$corner DELAY=$$delay MODE=func THREADS=$(THREADS) \
	      OUT=$(GRADE_CLASSES) $(OPENROAD) scripts/class_paths.tcl > $(GRADE_CLASSES)/logs/$${level}_$$corner.log 2>&1 \
	      || { tail -n 20 $(GRADE_CLASSES)/logs/$${level}_$$corner.log; exit 1; }; \
	    grep "^PASS\|^FAIL" $(GRADE_CLASSES)/logs/$${level}_$$corner.log; \
	  done; \
	done
	@for corner in slow fast; do \
	  delay=$$([ $$corner = slow ] && echo max || echo min); \
	  MODE=func CORNER=$$corner DELAY=$$delay GRADE=$(GRADE_ROOT_OF) OUT=$(GRADE_CLASSES) \
	    TOP_NETLIST=build/rch_top_g$(GRADE_ROOT_OF)/final.v PAIR_NETLIST=build/rch_pair_g$(GRADE_ROOT_OF)/final.v \
	    TOP_SPEF=$(GRADE_SCALED)/rch_top_$$corner.spef PAIR_SPEF=$(GRADE_SCALED)/rch_pair_$$corner.spef \
	    $(STA) scripts/class_paths.tcl > $(GRADE_CLASSES)/logs/flat_$$corner.log 2>&1 \
	    || { tail -n 20 $(GRADE_CLASSES)/logs/flat_$$corner.log; exit 1; }; \
	  grep "^PASS\|^FAIL" $(GRADE_CLASSES)/logs/flat_$$corner.log; \
	done
