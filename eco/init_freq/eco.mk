# the saturating initial timing step as a change on release 1.0.1's routed partition: the patched sources
# in a copy, the patch from their synthesis, the patch placed and routed on the released database, and
# the partition's views; the top takes the new partition's layout and views as they are
.PHONY: eco eco-pair eco-source eco-synth eco-start eco-route eco-final eco-views eco-top eco-root eco-picture eco-bench

ECO_DIR := eco/init_freq
ECO_SOURCE := build/eco_init_freq
PAIR_ECO := build/rch_pair_eco
TOP_ECO := build/rch_top_eco
ECO_ROOT := build/eco_root
ECO_OPENROAD := LEVEL=rch_pair BUILD=$(PAIR_ECO) THREADS=$(THREADS) $(OPENROAD)

# a step runs its tool with the log in the change's logs/ and reports its time
define eco_run
	@mkdir -p $(PAIR_ECO)/logs
	@echo "eco $(1)"
	@start=$$(date +%s); \
	  $(2) > $(CURDIR)/$(PAIR_ECO)/logs/$(1).log 2>&1 || { tail -n 40 $(CURDIR)/$(PAIR_ECO)/logs/$(1).log; exit 1; }; \
	  echo "eco $(1) done in $$(( $$(date +%s) - start )) s"
endef

eco: eco-start eco-pair eco-top

# the changed partition with everything that its sign-off reads
eco-pair: eco-source eco-synth eco-final eco-views eco-picture

# patched copy of the design, bench and models
ECO_PATCHES := $(wildcard $(ECO_DIR)/*.patch)
ECO_COPIED := $(sort $(wildcard rtl/*/*.sv) $(wildcard tb/*) $(wildcard model/*.py) $(wildcard tests/cases/*/*))
$(ECO_SOURCE)/stamp: $(ECO_PATCHES) $(ECO_COPIED) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(ECO_SOURCE)/applied: $(ECO_SOURCE)/stamp
	$(call patched_copy,$(ECO_SOURCE),$(ECO_PATCHES))
eco-source: $(ECO_SOURCE)/applied

# the patched partition synthesised as the flow synthesises it, which equivalence compares with
# the copy's files are listed by the shell, since make reads its folders before the copy exists
ECO_RTL_FILES = $$(ls $(ECO_SOURCE)/rtl/common/*.sv $(ECO_SOURCE)/rtl/pair/*.sv | sort)
eco-synth: $(PAIR_ECO)/1_synth.v
$(PAIR_ECO)/stamps/synth: flow/synth.tcl flow/scan_flop.v flow/platform.tcl flow/rch_pair.tcl $(ECO_SOURCE)/applied FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(ECO_RTL_FILES)
$(PAIR_ECO)/1_synth.v: $(PAIR_ECO)/stamps/synth
	@mkdir -p $(PAIR_ECO)/reports
	$(call eco_run,synth,LEVEL=rch_pair BUILD=$(PAIR_ECO) RTL_FILES="$(ECO_RTL_FILES)" $(YOSYS) flow/synth.tcl)

# the changed logic alone, synthesised from its own description
$(PAIR_ECO)/stamps/derive: $(ECO_DIR)/derive.tcl $(ECO_DIR)/saturate.sv flow/platform.tcl flow/rch_pair.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(PAIR_ECO)/patch.json: $(PAIR_ECO)/stamps/derive
	$(call eco_run,derive,LEVEL=rch_pair ECO_BUILD=$(PAIR_ECO) $(YOSYS) $(ECO_DIR)/derive.tcl)

# the start is the released partition, checked stage by stage against the release's digests
eco-start: build/rch_pair/final.gds build/rch_pair/views/rch_pair.lef
	$(MAKE) --no-print-directory LEVEL=rch_pair digest-compare DIGESTS=runs/release_1_0_1
	$(MAKE) --no-print-directory LEVEL=rch_top digest-compare DIGESTS=runs/release_1_0_1 \
	  -o build/rch_pair/views/rch_pair.lef -o build/rch_pair/views/rch_pair_slow.lib \
	  -o build/rch_pair/views/rch_pair_fast.lib -o build/rch_pair/final.gds

# placed, routed and extracted on the released database
eco-route: $(PAIR_ECO)/9_eco.odb
$(PAIR_ECO)/stamps/route: $(ECO_DIR)/eco.tcl $(SETTINGS) constraints/rch_pair.sdc $(PAIR_ECO)/patch.json build/rch_pair/final.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(PAIR_ECO)/9_eco.odb: $(PAIR_ECO)/stamps/route
	$(call eco_run,route,START=build/rch_pair/final.odb PATCH=$(PAIR_ECO)/patch.json ECO_BUILD=$(PAIR_ECO) $(ECO_OPENROAD) $(ECO_DIR)/eco.tcl)
	@grep -h "^patch: [0-9]" $(PAIR_ECO)/logs/route.log

# the flow's own final steps on the changed database
eco-final: $(PAIR_ECO)/final.gds $(PAIR_ECO)/reports/eco_check.txt
$(PAIR_ECO)/stamps/final: flow/final.tcl $(SETTINGS) constraints/rch_pair.sdc $(PAIR_ECO)/9_eco.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(PAIR_ECO)/final.odb: $(PAIR_ECO)/stamps/final
	$(call eco_run,final,$(ECO_OPENROAD) flow/final.tcl)
$(PAIR_ECO)/stamps/check: $(ECO_DIR)/check.tcl $(SETTINGS) constraints/rch_pair.sdc $(PAIR_ECO)/final.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(PAIR_ECO)/reports/eco_check.txt: $(PAIR_ECO)/stamps/check
	$(call eco_run,check,$(ECO_OPENROAD) $(ECO_DIR)/check.tcl)
	@cat $@
$(PAIR_ECO)/stamps/gds: flow/gds.tcl flow/stream.py $(SETTINGS) $(PAIR_ECO)/final.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(PAIR_ECO)/final.gds: $(PAIR_ECO)/stamps/gds
	$(call eco_run,gds,$(ECO_OPENROAD) flow/gds.tcl)

# abstract and one timing view for each corner, each in its own session
eco-views: $(PAIR_ECO)/views/rch_pair.lef $(PAIR_ECO)/views/rch_pair_slow.lib $(PAIR_ECO)/views/rch_pair_typ.lib $(PAIR_ECO)/views/rch_pair_fast.lib
$(PAIR_ECO)/stamps/views: flow/views.tcl $(SETTINGS) constraints/rch_pair.sdc $(PAIR_ECO)/final.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(PAIR_ECO)/views/rch_pair.lef: $(PAIR_ECO)/stamps/views
	$(call eco_run,views_lef,VIEW=lef $(ECO_OPENROAD) flow/views.tcl)
$(PAIR_ECO)/views/rch_pair_%.lib: $(PAIR_ECO)/stamps/views
	$(call eco_run,views_$*,VIEW=$* $(ECO_OPENROAD) flow/views.tcl)

# a copy of the project whose build folder holds the changed partition and the released top, so that
# the own checks and the hand-off run on the changed design unchanged
ECO_ROOT_ENTRIES := Makefile constraints designs doc eco flow model rtl runs scripts signoff tb tests .git
eco-root:
	rm -rf $(ECO_ROOT)
	mkdir -p $(ECO_ROOT)/build $(TOP_ECO)
	for entry in $(ECO_ROOT_ENTRIES); do ln -s $(CURDIR)/$$entry $(ECO_ROOT)/$$entry; done
	ln -s $(CURDIR)/$(PAIR_ECO) $(ECO_ROOT)/build/rch_pair
	ln -s $(CURDIR)/$(TOP_ECO) $(ECO_ROOT)/build/rch_top

# the released top, frozen whole, streamed again with the changed partition's layout. Its database is a
# copy of the release's, which holds the partition's abstract; that stands only while the change's
# abstract is the release's, byte for byte
ECO_TOP_KEPT := final.def final.v final.spef 1_synth.v
eco-top: $(TOP_ECO)/final.gds
$(TOP_ECO)/stamps/gds: flow/gds.tcl flow/stream.py $(SETTINGS) build/rch_top/final.odb $(PAIR_ECO)/final.gds $(PAIR_ECO)/views/rch_pair.lef FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(TOP_ECO)/final.gds: $(TOP_ECO)/stamps/gds
	$(MAKE) --no-print-directory eco-root
	cmp build/rch_pair/views/rch_pair.lef $(PAIR_ECO)/views/rch_pair.lef
	for name in $(ECO_TOP_KEPT); do ln -sf $(CURDIR)/build/rch_top/$$name $(TOP_ECO)/$$name; done
	rm -f $(TOP_ECO)/final.odb
	cp build/rch_top/final.odb $(TOP_ECO)/final.odb
	$(call eco_run,top_gds,cd $(ECO_ROOT) && LEVEL=rch_top BUILD=build/rch_top THREADS=$(THREADS) $(OPENROAD) flow/gds.tcl)

# the partition with the new cells marked
eco-picture: $(PAIR_ECO)/rch_pair_eco.png
$(PAIR_ECO)/rch_pair_eco.png: $(PAIR_ECO)/final.odb scripts/picture.py
	$(call eco_run,picture,DATABASE=$< $(ECO_OPENROAD) flow/picture.tcl)
	klayout -zz -r scripts/picture.py -rd def_file=$(PAIR_ECO)/picture.def -rd lefs=$(PAIR_ECO)/picture.lefs \
	  -rd cells=$(PAIR_ECO)/patch_cells.txt -rd width=1600 -rd png=$@

# the run that programs INIT_FREQ over its range, at RTL with the patch and on the change's final netlist
eco-bench: $(PAIR_ECO)/final.odb
	$(ECO_DIR)/bench.sh build/eco_bench/rtl
	$(ECO_DIR)/bench_gates.sh build/eco_bench/gates eco
