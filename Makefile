LEVEL ?= rch_pair
THREADS ?= $(if $(GRADE),$(GRADE_THREADS),8)
RTL_ROOT ?= rtl
export TMPDIR ?= /tmp

# a speed grade (GRADE=150) builds the sources patched in a copy
# that is brought up to date before the file lists are read, into build folders of its own
GRADE ?=
ifneq ($(GRADE),)
GRADE_SUFFIX := _g$(GRADE)
RTL_ROOT := build/grade_$(GRADE)/rtl
$(shell $(MAKE) --no-print-directory GRADE= grade-source-$(GRADE) >&2)
endif
BUILD := build/$(LEVEL)$(GRADE_SUFFIX)
export LEVEL THREADS BUILD GRADE

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: FORCE views-stage digest digest-compare correlation picture picture-final model model-check ci all synth floorplan pdn place cts route eco final views reports check-place check-floorplan place-variant ci-place signoff clean

RTL_DIRS_rch_pair := common pair
RTL_DIRS_rch_top := common pair top
RTL_FILES := $(sort $(foreach dir,$(RTL_DIRS_$(LEVEL)),$(wildcard $(RTL_ROOT)/$(dir)/*.sv)))
export RTL_FILES

YOSYS := yosys -c
OPENROAD := openroad -exit -no_init
STAMP := flow/stamp
GRADE_SETTINGS := $(if $(GRADE),flow/grade_$(GRADE).tcl)
SETTINGS := flow/platform.tcl flow/load.tcl flow/wire_rc.tcl flow/$(LEVEL).tcl $(GRADE_SETTINGS)
SDC := constraints/$(LEVEL).sdc

# the top places the partition from its abstract and timing views, of the routed partition or, with
# BLOCK_VIEW_STAGE, of an earlier stage
BLOCK_VIEW_STAGE ?=
BLOCK_VIEW_FOLDER := views$(if $(BLOCK_VIEW_STAGE),_$(BLOCK_VIEW_STAGE))
export BLOCK_VIEW_FOLDER
ifeq ($(LEVEL),rch_top)
BLOCK_BUILD := build/rch_pair$(GRADE_SUFFIX)
BLOCK_VIEWS := $(foreach view,rch_pair.lef rch_pair_slow.lib rch_pair_fast.lib,$(BLOCK_BUILD)/$(BLOCK_VIEW_FOLDER)/$(view))
BLOCK_GDS := $(BLOCK_BUILD)/final.gds
BLOCK_CLOCKS := flow/block_clocks.tcl
$(BLOCK_VIEWS) &: FORCE
	$(MAKE) LEVEL=rch_pair $(if $(BLOCK_VIEW_STAGE),views-stage VIEW_STAGE=$(BLOCK_VIEW_STAGE),views)
$(BLOCK_GDS): FORCE
	$(MAKE) LEVEL=rch_pair final
endif

# a stage runs its tool with the log in logs/ and reports its time
define run
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@echo "$(LEVEL) $(1)"
	@start=$$(date +%s); \
	  $(2) > $(BUILD)/logs/$(1).log 2>&1 || { tail -n 40 $(BUILD)/logs/$(1).log; exit 1; }; \
	  echo "$(LEVEL) $(1) done in $$(( $$(date +%s) - start )) s"
endef

all: place

# design, bench and models copied and patched
define patched_copy
	rm -rf $(1)/rtl $(1)/tb $(1)/model $(1)/tests
	mkdir -p $(1)/tests
	cp -r rtl tb model $(1)/
	cp -r tests/cases $(1)/tests/
	for patch in $(2); do patch -s -p1 -d $(1) < $$patch || exit 1; done
	touch $(1)/applied
endef

# stage stamps hold a digest of each stage's inputs, so a stage reruns on content, not dates
$(BUILD)/stamps/synth: flow/synth.tcl flow/scan_flop.v flow/platform.tcl flow/$(LEVEL).tcl $(GRADE_SETTINGS) $(RTL_FILES) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(BUILD)/stamps/floorplan: flow/floorplan.tcl flow/queries.tcl flow/$(LEVEL)_macros.tcl $(SETTINGS) $(SDC) $(BLOCK_VIEWS) $(BUILD)/1_synth.v FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(BUILD)/stamps/pdn: flow/pdn.tcl $(SETTINGS) $(BUILD)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(BUILD)/stamps/global_place: flow/global_place.tcl $(SETTINGS) $(SDC) $(BLOCK_VIEWS) $(BUILD)/3_pdn.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(BUILD)/stamps/scan: flow/scan.tcl flow/queries.tcl $(SETTINGS) $(BUILD)/4_global_place.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(BUILD)/stamps/detail_place: flow/detail_place.tcl $(if $(filter rch_top,$(LEVEL)),flow/block_outputs.tcl $(BLOCK_CLOCKS)) $(SETTINGS) $(SDC) $(BLOCK_VIEWS) $(BUILD)/4_scan.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(BUILD)/stamps/cts: flow/cts.tcl $(BLOCK_CLOCKS) $(SETTINGS) $(SDC) $(BLOCK_VIEWS) $(BUILD)/5_place.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(BUILD)/stamps/reports: flow/report_timing.tcl $(SETTINGS) $(SDC) $(BLOCK_VIEWS) $(BUILD)/5_place.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(BUILD)/stamps/global_route: flow/global_route.tcl flow/block_diodes.tcl $(if $(GRADE),flow/useful_skew.tcl flow/clock_balance.tcl) $(SETTINGS) $(SDC) $(BLOCK_VIEWS) $(BUILD)/6_cts.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(BUILD)/stamps/detail_route: flow/detail_route.tcl $(SETTINGS) $(SDC) $(BLOCK_VIEWS) $(BUILD)/7_global_route.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(BUILD)/stamps/extract_route: flow/extract.tcl $(SETTINGS) $(BUILD)/8_route.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(BUILD)/stamps/eco: flow/eco.tcl flow/clock_balance.tcl flow/clock_survey.tcl flow/scale_spef.py $(SETTINGS) $(SDC) $(BLOCK_VIEWS) $(BUILD)/8_route.odb $(BUILD)/8_route.spef FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(BUILD)/stamps/final: flow/final.tcl $(SETTINGS) $(SDC) $(BLOCK_VIEWS) $(BUILD)/9_eco.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(BUILD)/stamps/gds: flow/gds.tcl flow/stream.py $(SETTINGS) $(BLOCK_GDS) $(BUILD)/final.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(BUILD)/stamps/views: flow/views.tcl $(SETTINGS) $(SDC) $(BUILD)/final.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

# synthesis
synth: $(BUILD)/1_synth.v
$(BUILD)/1_synth.v: $(BUILD)/stamps/synth
	$(call run,synth,$(YOSYS) flow/synth.tcl)

# floorplan and power grid
floorplan: $(BUILD)/2_floorplan.odb
$(BUILD)/2_floorplan.odb: $(BUILD)/stamps/floorplan
	$(call run,floorplan,$(OPENROAD) flow/floorplan.tcl)

pdn: $(BUILD)/3_pdn.odb
$(BUILD)/3_pdn.odb: $(BUILD)/stamps/pdn
	$(call run,pdn,$(OPENROAD) flow/pdn.tcl)

# placement, with timing at the slow corner in both modes
place: $(BUILD)/5_place.odb reports
$(BUILD)/4_global_place.odb: $(BUILD)/stamps/global_place
	$(call run,global_place,$(OPENROAD) flow/global_place.tcl)
$(BUILD)/4_scan.odb: $(BUILD)/stamps/scan
	$(call run,scan,$(OPENROAD) flow/scan.tcl)
$(BUILD)/5_place.odb: $(BUILD)/stamps/detail_place
	$(call run,detail_place,$(OPENROAD) flow/detail_place.tcl)

# clock trees, then setup and hold repair on the built trees
cts: $(BUILD)/6_cts.odb
$(BUILD)/6_cts.odb: $(BUILD)/stamps/cts
	$(call run,cts,$(OPENROAD) flow/cts.tcl)

# routing, antenna repair and fill
route: $(BUILD)/8_route.odb
$(BUILD)/7_global_route.odb: $(BUILD)/stamps/global_route
	$(call run,global_route,$(OPENROAD) flow/global_route.tcl)
$(BUILD)/8_route.odb: $(BUILD)/stamps/detail_route
	$(call run,detail_route,$(OPENROAD) flow/detail_route.tcl)

# electrical, hold and setup repair on the extracted routes, as an engineering change in two rounds,
# the second on the first one's extraction
eco: $(BUILD)/9_eco.odb
$(BUILD)/8_route.spef: $(BUILD)/stamps/extract_route
	$(call run,extract_route,STAGE=8_route $(OPENROAD) flow/extract.tcl)
$(BUILD)/9_eco.odb: $(BUILD)/stamps/eco
	$(call run,clock_survey,$(OPENROAD) flow/clock_survey.tcl)
	$(call run,eco_1,ROUND=1 INPUT=8_route OUTPUT=9_eco_1 $(OPENROAD) flow/eco.tcl)
	$(call run,extract_eco_1,STAGE=9_eco_1 $(OPENROAD) flow/extract.tcl)
	$(call run,eco_2,ROUND=2 INPUT=9_eco_1 OUTPUT=9_eco $(OPENROAD) flow/eco.tcl)
	@grep -h "^eco round" $(BUILD)/logs/eco_1.log $(BUILD)/logs/eco_2.log

# extraction, netlist and layout
final: $(BUILD)/final.gds
$(BUILD)/final.odb: $(BUILD)/stamps/final
	$(call run,final,$(OPENROAD) flow/final.tcl)
$(BUILD)/final.gds: $(BUILD)/stamps/gds
	$(call run,gds,$(OPENROAD) flow/gds.tcl)

reports: $(BUILD)/reports/place_func.summary $(BUILD)/reports/place_shift.summary
$(BUILD)/reports/place_%.summary: $(BUILD)/stamps/reports
	$(call run,report_$*,MODE=$* DATABASE=$(BUILD)/5_place.odb REPORT=$(BUILD)/reports/place_$* $(OPENROAD) flow/report_timing.tcl)
	@cat $@

# setup slack at global route against the extracted routes of the same netlist, endpoint by endpoint
correlation: $(BUILD)/7_global_route.odb $(BUILD)/8_route.odb $(BUILD)/8_route.spef
	$(call run,slack_global_route,DATABASE=$(BUILD)/7_global_route.odb PARASITICS=global_route REPORT=$(BUILD)/reports/slack_global_route.txt $(OPENROAD) flow/endpoint_slack.tcl)
	$(call run,slack_extracted,DATABASE=$(BUILD)/8_route.odb PARASITICS=$(BUILD)/8_route.spef REPORT=$(BUILD)/reports/slack_extracted.txt $(OPENROAD) flow/endpoint_slack.tcl)
	python3 scripts/correlation.py $(BUILD)/reports/slack_global_route.txt $(BUILD)/reports/slack_extracted.txt > $(BUILD)/reports/correlation.txt
	@tail -n 2 $(BUILD)/reports/correlation.txt

# abstract and one timing view for each corner, each in its own session
views: $(BUILD)/views/$(LEVEL).lef $(BUILD)/views/$(LEVEL)_slow.lib $(BUILD)/views/$(LEVEL)_typ.lib $(BUILD)/views/$(LEVEL)_fast.lib
$(BUILD)/views/$(LEVEL).lef: $(BUILD)/stamps/views
	$(call run,views_lef,VIEW=lef $(OPENROAD) flow/views.tcl)
$(BUILD)/views/$(LEVEL)_%.lib: $(BUILD)/stamps/views
	$(call run,views_$*,VIEW=$* $(OPENROAD) flow/views.tcl)

# the same views of an earlier stage (VIEW_STAGE=7_global_route), with parasitics estimated from it
VIEW_STAGE ?= 7_global_route
STAGE_VIEWS := $(BUILD)/views_$(VIEW_STAGE)
views-stage: $(STAGE_VIEWS)/$(LEVEL).lef $(STAGE_VIEWS)/$(LEVEL)_slow.lib $(STAGE_VIEWS)/$(LEVEL)_typ.lib $(STAGE_VIEWS)/$(LEVEL)_fast.lib
$(BUILD)/stamps/views_$(VIEW_STAGE): flow/views.tcl $(SETTINGS) $(SDC) $(BUILD)/$(VIEW_STAGE).odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(STAGE_VIEWS)/$(LEVEL).lef: $(BUILD)/stamps/views_$(VIEW_STAGE)
	$(call run,views_$(VIEW_STAGE)_lef,VIEW=lef VIEW_STAGE=$(VIEW_STAGE) $(OPENROAD) flow/views.tcl)
$(STAGE_VIEWS)/$(LEVEL)_%.lib: $(BUILD)/stamps/views_$(VIEW_STAGE)
	$(call run,views_$(VIEW_STAGE)_$*,VIEW=$* VIEW_STAGE=$(VIEW_STAGE) $(OPENROAD) flow/views.tcl)

# stage digests of this level's build (scripts/digest.py), and their comparison with a run's committed
# digests, which names the first stage that differs
DIGESTS ?= runs/release_1_0_1
digest:
	@python3 scripts/digest.py write $(BUILD) $(LEVEL) $(BUILD)/digests.txt
digest-compare: digest
	python3 scripts/digest.py compare $(DIGESTS)/digests_$(LEVEL).txt $(BUILD)/digests.txt

# placement checks for CI: constraints, endpoints, macros and supplies in both modes
check-place: $(BUILD)/5_place.odb
	$(call run,check_place_func,MODE=func DATABASE=$< $(OPENROAD) flow/check_place.tcl)
	$(call run,check_place_shift,MODE=shift DATABASE=$< $(OPENROAD) flow/check_place.tcl)
	@grep -h "^PASS" $(BUILD)/logs/check_place_*.log

FLOORPLAN_SETTINGS ?= flow/$(LEVEL).tcl
FLOORPLAN_DATAPATH ?= $(wildcard flow/$(LEVEL)_datapath.tcl)
FLOORPLAN_STAGE ?= 5_place
check-floorplan: $(BUILD)/$(FLOORPLAN_STAGE).odb scripts/check_floorplan.tcl $(FLOORPLAN_SETTINGS) $(FLOORPLAN_DATAPATH)
	$(call run,check_floorplan,DATABASE=$< SETTINGS=$(FLOORPLAN_SETTINGS) DATAPATH=$(FLOORPLAN_DATAPATH) $(OPENROAD) scripts/check_floorplan.tcl)
	@grep -h "^PASS\|^FAIL\|^OPEN" $(BUILD)/logs/check_floorplan.log

# the partition placed again at another density or without timing weights (VARIANT_TIMING=0), and the
# floorplan check on it, which gives the spread of the track datapaths
VARIANT_DENSITY ?= 0.55
VARIANT_TIMING ?= 1
VARIANT_DATABASE := $(BUILD)/variants/place_$(VARIANT_DENSITY)_$(VARIANT_TIMING).odb
place-variant: $(BUILD)/3_pdn.odb scripts/place_variant.tcl
	@mkdir -p $(BUILD)/variants
	$(call run,place_variant,VARIANT_DENSITY=$(VARIANT_DENSITY) VARIANT_TIMING=$(VARIANT_TIMING) VARIANT_DATABASE=$(VARIANT_DATABASE) $(OPENROAD) scripts/place_variant.tcl)
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_STAGE=variants/place_$(VARIANT_DENSITY)_$(VARIANT_TIMING) \
	  -o $(VARIANT_DATABASE)

ci-place:
	$(MAKE) LEVEL=rch_pair place check-place
	$(MAKE) LEVEL=rch_top synth

# both levels to GDS, then the sign-off command and the project's own checks, of the release or of a
# speed grade (GRADE=150)
signoff:
	$(if $(GRADE),scripts/grade_signoff.sh,scripts/signoff.sh)

clean:
	rm -rf $(BUILD)

# reference model: writes the bench's cases and the plans of its bit-exact runs at every period in
# model/exact.py, and CI checks that the committed ones are current and that none is left out
model:
	python3 model/generate.py
	python3 model/exact.py

model-check: model
	git diff --exit-code --stat -- tests/cases
	@test -z "$$(git status --porcelain --untracked-files=all -- tests/cases)" || \
	  { git status --short --untracked-files=all -- tests/cases; echo "model-check: files of tests/cases that are not committed"; exit 1; }

ci:
	scripts/ci.sh

# layout pictures of the placed and the finished database
picture: $(BUILD)/5_place.odb
	$(call run,picture,DATABASE=$< $(OPENROAD) flow/picture.tcl)
	klayout -zz -r scripts/picture.py -rd def_file=$(BUILD)/picture.def -rd lefs=$(BUILD)/picture.lefs -rd png=$(BUILD)/$(LEVEL)_placed.png
picture-final: $(BUILD)/final.odb
	$(call run,picture_final,DATABASE=$< $(OPENROAD) flow/picture.tcl)
	klayout -zz -r scripts/picture.py -rd def_file=$(BUILD)/picture.def -rd lefs=$(BUILD)/picture.lefs -rd png=$(BUILD)/$(LEVEL)_final.png
ifeq ($(LEVEL),rch_top)
	klayout -zz -r scripts/unit_picture.py -rd def_file=$(BUILD)/picture.def -rd lefs=$(BUILD)/picture.lefs -rd png=$(BUILD)/$(LEVEL)_units.png
endif
include scripts/checks.mk
include scripts/handoff.mk
include scripts/grade.mk
