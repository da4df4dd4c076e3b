# views and constraints for chip integration, from both levels' finished databases
.PHONY: handoff handoff-files handoff-check-sdc handoff-check-clocks handoff-manifest test-handoff

HANDOFF := build/handoff
# the finished builds by absolute path, so that no flow rule of the Makefile takes them as its target
# and rebuilds a level
HANDOFF_BUILD := $(CURDIR)/build
HANDOFF_LEVELS := rch_pair rch_top
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
cap_scale_typ := 1.0
HANDOFF_OPENROAD := openroad -exit -no_init
HANDOFF_STA := sta -no_init -no_splash -exit
HANDOFF_GDS := klayout -zz -r
# each level's build, named in every file written from it
handoff_build = $(shell scripts/handoff_build.sh $(1))
handoff_env = LEVEL=$(1) THREADS=$(THREADS) HANDOFF=$(HANDOFF)

# a step runs with its log in logs/, and fails when its tool fails or leaves no output
define handoff_run
	@mkdir -p $(HANDOFF)/logs
	@echo "handoff $(1)"
	@$(2) > $(HANDOFF)/logs/$(1).log 2>&1 || { tail -n 20 $(HANDOFF)/logs/$(1).log; exit 1; }
endef

# one level: extraction, netlists, abstract, timing views and GDS
define handoff_level
$(HANDOFF)/$(1)/$(1)_%.spef: $(HANDOFF_BUILD)/$(1)/final.spef flow/scale_spef.py
	@mkdir -p $$(@D)
	python3 flow/scale_spef.py $$< $$@ $$(cap_scale_$$*)

$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_power.v &: $(HANDOFF_BUILD)/$(1)/final.odb scripts/handoff_views.tcl scripts/handoff_load.tcl
	$$(call handoff_run,$(1)_netlist,$(call handoff_env,$(1)) CORNER=slow VIEW=netlist $(HANDOFF_OPENROAD) scripts/handoff_views.tcl)
	@test -s $(HANDOFF)/$(1)/$(1).v && test -s $(HANDOFF)/$(1)/$(1)_power.v

$(HANDOFF)/work/$(1).abstract.lef $(HANDOFF)/work/$(1).connections $(HANDOFF)/work/$(1).lefs $(HANDOFF)/work/$(1).keepout &: $(HANDOFF_BUILD)/$(1)/final.odb scripts/handoff_views.tcl scripts/handoff_load.tcl
	$$(call handoff_run,$(1)_abstract,$(call handoff_env,$(1)) CORNER=slow VIEW=lef $(HANDOFF_OPENROAD) scripts/handoff_views.tcl)
	@test -s $(HANDOFF)/work/$(1).abstract.lef && test -s $(HANDOFF)/work/$(1).connections && test -s $(HANDOFF)/work/$(1).lefs

$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF)/work/$(1).abstract.lef $(HANDOFF)/work/$(1).connections $(HANDOFF)/work/$(1).lefs \
    $(HANDOFF)/work/$(1).keepout scripts/handoff_lef.py $(HANDOFF_BLOCK_LEF_$(1))
	@mkdir -p $(HANDOFF)/checks $$(@D)
	python3 scripts/handoff_lef.py $(HANDOFF)/work/$(1).abstract.lef $(HANDOFF)/work/$(1).connections \
	  $(HANDOFF)/work/$(1).keepout $$@.partial \
	  $(HANDOFF)/checks/$(1)_antenna.txt $$$$(cat $(HANDOFF)/work/$(1).lefs) $(HANDOFF_BLOCK_LEF_$(1))
	mv $$@.partial $$@

$(HANDOFF_MODEL_$(1)): $(HANDOFF_BUILD)/$(1)/final.odb $(HANDOFF)/$(1)/$(1)_%.spef constraints/$(1).sdc scripts/handoff_views.tcl scripts/handoff_load.tcl $(HANDOFF_BLOCK_LIB_$(1))
	$$(call handoff_run,$(1)_lib_$$*,$(call handoff_env,$(1)) CORNER=$$* VIEW=$$* $(HANDOFF_OPENROAD) scripts/handoff_views.tcl)
	@test -s $$@

$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF_BUILD)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# one level, mode and corner: the constraints resolved and read back
define handoff_sdc
$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc $(HANDOFF)/checks/$(1)_$(2)_$(3).project &: constraints/$(1).sdc scripts/handoff_sdc.tcl scripts/handoff_load.tcl \
    $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_$(3).spef $(HANDOFF_BLOCK_LEF_$(1)) $(subst %,$(3),$(HANDOFF_BLOCK_LIB_$(1)))
	$$(call handoff_run,$(1)_$(2)_$(3)_resolve,$(call handoff_env,$(1)) MODE=$(2) CORNER=$(3) STEP=resolve BUILD_ID="$$(call handoff_build,$(1))" \
	  $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl)
	@test -s $(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc && test -s $(HANDOFF)/checks/$(1)_$(2)_$(3).project

$(HANDOFF)/checks/$(1)_$(2)_$(3).handoff: $(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc
	$$(call handoff_run,$(1)_$(2)_$(3)_readback,$(call handoff_env,$(1)) MODE=$(2) CORNER=$(3) STEP=readback $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl)
	@test -s $$@
endef

HANDOFF_MODEL_rch_pair := $(HANDOFF)/rch_pair/rch_pair_%.lib
HANDOFF_MODEL_rch_top := $(HANDOFF)/work/rch_top_%.model.lib
HANDOFF_BLOCK_LEF_rch_top := $(HANDOFF)/rch_pair/rch_pair.lef
HANDOFF_BLOCK_LIB_rch_top = $(HANDOFF)/rch_pair/rch_pair_%.lib
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

# clock arrival at every register, of the partition alone and of the top flat with its partitions
HANDOFF_CLOCK_RUN = CORNER=$* OUT=$(HANDOFF)/checks/clocks TOP_NETLIST=$(HANDOFF)/rch_top/rch_top.v \
  PAIR_NETLIST=$(HANDOFF)/rch_pair/rch_pair.v TOP_SPEF=$(HANDOFF)/rch_top/rch_top_$*.spef PAIR_SPEF=$(HANDOFF)/rch_pair/rch_pair_$*.spef
$(HANDOFF)/checks/clocks/pair_%.rows: $(HANDOFF)/rch_pair/rch_pair.v $(HANDOFF)/rch_pair/rch_pair_%.spef constraints/rch_pair.sdc \
    scripts/handoff_clocks.tcl scripts/flat_load.tcl
	@mkdir -p $(@D)
	$(call handoff_run,clocks_pair_$*,SCOPE=pair $(HANDOFF_CLOCK_RUN) $(HANDOFF_STA) scripts/handoff_clocks.tcl)
	@test -s $@
$(HANDOFF)/checks/clocks/flat_%.rows: $(HANDOFF)/rch_top/rch_top.v $(HANDOFF)/rch_pair/rch_pair.v $(HANDOFF)/rch_top/rch_top_%.spef \
    $(HANDOFF)/rch_pair/rch_pair_%.spef constraints/rch_top.sdc scripts/handoff_clocks.tcl scripts/flat_load.tcl scripts/merge_spef.py
	@mkdir -p $(@D)
	$(call handoff_run,clocks_flat_$*,SCOPE=flat $(HANDOFF_CLOCK_RUN) $(HANDOFF_STA) scripts/handoff_clocks.tcl)
	@test -s $@

# the top's timing views carry the clock insertion of the flat run, through the partitions
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/work/rch_top_$(corner).model.lib)
$(HANDOFF)/rch_top/rch_top_%.lib: $(HANDOFF)/work/rch_top_%.model.lib $(HANDOFF)/checks/clocks/flat_%.rows scripts/handoff_clocks.py
	python3 scripts/handoff_clocks.py carry rch_top $(HANDOFF)/work/rch_top_$*.model.lib $(HANDOFF)/checks/clocks/flat_$*.rows $@.partial
	mv $@.partial $@

# the top's layout without the partitions, to be merged with theirs at the chip
$(HANDOFF)/rch_top/rch_top_no_pair.gds: $(HANDOFF_BUILD)/rch_top/final.gds scripts/handoff_gds.py
	@mkdir -p $(@D)
	$(call handoff_run,rch_top_gds,$(HANDOFF_GDS) scripts/handoff_gds.py -rd gds=$< -rd design=rch_top -rd block=rch_pair -rd count=4 -rd out=$@)
	@test -s $@

HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),\
  $(HANDOFF)/$(level)/$(level).gds $(HANDOFF)/$(level)/$(level).lef $(HANDOFF)/$(level)/$(level).v $(HANDOFF)/$(level)/$(level)_power.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/$(level)_$(corner).lib $(HANDOFF)/$(level)/$(level)_$(corner).spef \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level)/$(level)_$(mode)_$(corner).sdc))) \
  $(HANDOFF)/rch_top/rch_top_no_pair.gds
HANDOFF_SDC_NAMES := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(level)_$(mode)_$(corner))))
HANDOFF_SLACKS := $(foreach name,$(HANDOFF_SDC_NAMES),$(HANDOFF)/checks/$(name).project $(HANDOFF)/checks/$(name).handoff)

handoff-files: $(HANDOFF_FILES)

# the hand-off constraints against the project's on the same netlist and extraction
handoff-check-sdc: $(HANDOFF_SLACKS)
	@python3 scripts/handoff_compare.py $(HANDOFF)/checks $(HANDOFF_SDC_NAMES) | tee $(HANDOFF)/checks/sdc_compare.txt; \
	  exit $${PIPESTATUS[0]}

# the timing views' clock insertion against the clock arrival of a run at each corner
HANDOFF_CLOCK_ROWS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/checks/clocks/pair_$(corner).rows $(HANDOFF)/checks/clocks/flat_$(corner).rows)
handoff-check-clocks: $(HANDOFF_FILES) $(HANDOFF_CLOCK_ROWS)
	@python3 scripts/handoff_clocks.py check $(HANDOFF) | tee $(HANDOFF)/checks/clocks.txt; exit $${PIPESTATUS[0]}

handoff-manifest: handoff-files
	@scripts/handoff_manifest.sh $(HANDOFF) $(HANDOFF_LEVELS)

handoff:
	@start=$$(date +%s); \
	  $(MAKE) --no-print-directory handoff-files && \
	  $(MAKE) --no-print-directory handoff-check-sdc && \
	  $(MAKE) --no-print-directory handoff-check-clocks && \
	  $(MAKE) --no-print-directory handoff-manifest; \
	  status=$$?; \
	  echo "handoff $$([ $$status = 0 ] && echo PASS || echo FAIL) in $$(( $$(date +%s) - start )) s"; \
	  exit $$status

# each of the hand-off checks fails on a broken copy of its inputs
test-handoff:
	tests/handoff/run.sh
