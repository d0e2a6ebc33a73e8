# ============================================================================
# Makefile : sneffels_odp build, flow stages and checks
# ============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := gds

-include model/model.mk
-include tb/bench.mk
-include checks/checks.mk
-include eco/b0.mk
-include eco/c0.mk
-include eco/c0/bench_c0.mk
-include eco/c0/model_c0.mk
-include d0/d0.mk
-include e0/e0.mk
-include eco/e1/e1.mk
-include f0/f0.mk
-include checks/e0_checks.mk
-include checks/e1_checks.mk
-include checks/f0_checks.mk
include tools/tools.mk

FLOW_DIR      ?= build/flow
TRACKER_DEPTH ?= 24
RTL_FILES     ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SETTINGS      ?= flow/settings.tcl
SDC_DIR       ?= constraints
SPARES        ?=
FUNC_SDC      := $(SDC_DIR)/func.sdc
SDC_FILES     := $(SDC_DIR)/func.sdc $(SDC_DIR)/shift.sdc $(SDC_DIR)/common.sdc
COMMON_FLOW   := flow/libraries.tcl flow/checks.tcl
export FLOW_DIR
export FLOW_SETTINGS := $(SETTINGS)
export FLOW_SDC_DIR  := $(SDC_DIR)
export FLOW_SPARES   := $(SPARES)

.PHONY: gds help synth trial-synthesis floorplan pins pdn global-place place cts global-route \
        route finish views views-check views-check-bad pictures layout-picture ci-flow check-floorplan check-floorplan-bad check-flow-bad \
        equivalence equivalence-bad signoff-early signoff-flow signoff signoff-a0 signoff-b0 signoff-c0 release-record release-record-bad release-compare release-standing-bad views-compare views-compare-bad b0-whatif FORCE

# The bench's make file has its own 'all', so the layout's goal is named gds.
gds: finish

help:
	@echo "stages:  synth floorplan pins pdn global-place place cts global-route route finish (default)"
	@echo "outputs: views pictures layout-picture"
	@echo "views:   views views-check views-check-bad, set by REVISION (a0), VIEWS_SDC (constraints, the folder"
	@echo "         of func.sdc and shift.sdc), FLOW_DIR, and VIEWS_DB, VIEWS_GDS, VIEWS_DIR (\$$FLOW_DIR/6_final.odb,"
	@echo "         \$$FLOW_DIR/6_final.gds, \$$FLOW_DIR/views), such as REVISION=b0 FLOW_DIR=build/b0 VIEWS_SDC=constraints/b0"
	@echo "         views-compare VIEWS_REF=DIR views-compare-bad (another build's views, whole files; VIEWS_STAMPS=aside for stamped ones)"
	@echo "checks:  ci-flow check-floorplan check-floorplan-bad check-flow-bad equivalence signoff-early"
	@echo "         signoff-flow b0-whatif"
	@echo "         equivalence-bad"
	@echo "b0:      b0 (the ECO from A0_DIR, build/flow, into B0_DIR, build/b0), b0-equivalence b0-equivalence-bad,"
	@echo "         b0-checks; B0_HOLD_UNCERTAINTY sets a trial's hold uncertainty in ps"
	@echo "c0:      c0 (the functional ECO and rounds on B0_DIR into C0_DIR, build/c0), c0-sources, c0-synth,"
	@echo "         c0-equivalence c0-equivalence-bad c0-rtl-equivalence, c0-checks, c0-rule-mutants, c0-model"
	@echo "d0:      d0 (C0's sources laid out at 0.832 ns into D0_DIR, build/d0), d0-STAGE, d0-checks, d0-equivalence,"
	@echo "         d0-c0-endpoints, d0-hold-correlation, d0-bench-0833, d0-layout-picture, signoff-d0"
	@echo "e0, f0:  e0 f0 (the spare-cell base and the mended function, each laid out), f0-STAGE, f0-sources, f0-bench,"
	@echo "         f0-bench-40, f0-before, f0-checks, f0-equivalence, f0-layout-picture, signoff-e0, signoff-f0"
	@echo "signoff: signoff = signoff-a0 signoff-d0 signoff-e0 signoff-f0 (layouts, views, whole sign-off runs, own checks;"
	@echo "         signoff-b0 signoff-c0 signoff-e1 apart), SIGNOFF_FLAGS for every run, such as --record or --release -j 7;"
	@echo "         release-record release-record-bad release-compare release-standing-bad (doc/release_1_2_record.rst from a"
	@echo "         release build; release-compare: A0, B0 and C0 against RELEASE_STANDING's, stamps aside;"
	@echo "         RELEASE=1.0 or 1.1 for the earlier ones, RELEASE_STANDING=DIR for sign-off runs that stand from DIR"
	@echo "trials:  trial-synthesis (TRACKER_DEPTH 24, 32 and 40)"

# ----------------------------------------------------------------------------
# Input hashes
# ----------------------------------------------------------------------------

# A stage reruns when the hash of its inputs changes, not when file dates do,
# since a new checkout gets new dates. $(call hash_inputs,FILES,WORDS)
define hash_inputs
	@mkdir -p $(@D)
	@{ echo "$(2)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F) changed"; fi
endef

# A stage takes the settings of its own section of flow/settings.tcl and of
# the sections above it, so a change reruns the flow from the stage it
# belongs to. $(call settings_hash,SECTION)
settings_hash = $(shell awk -v last='$(1)' 'previous ~ /^\# -+$$/ && /^\# [^-]/ { if (done) exit; title = substr($$0, 3) } \
                { previous = $$0 } /^set / { print } title == last { done = 1 }' $(SETTINGS) | sha256sum | cut -c1-16)

# ----------------------------------------------------------------------------
# 1. Synthesis
# ----------------------------------------------------------------------------

$(FLOW_DIR)/synth.hash: FORCE
	$(call hash_inputs,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk,depth=$(TRACKER_DEPTH))

$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.hash
	@printf '%s\n' $(RTL_FILES) > $(FLOW_DIR)/rtl_files.txt
	$(call synthesize,$(FLOW_DIR),$(TRACKER_DEPTH),$(FLOW_DIR)/rtl_files.txt,$(FUNC_SDC),$(FLOW_DIR)/1_synth.log)
	python3 flow/count_cells.py $@ | tee $(FLOW_DIR)/synth_count.rpt

synth: $(FLOW_DIR)/synth.v

trial-synthesis:
	for depth in 24 32 40; do \
	  $(MAKE) --no-print-directory synth FLOW_DIR=build/flow-depth$$depth TRACKER_DEPTH=$$depth || exit 1; \
	done
	@for depth in 24 32 40; do echo "TRACKER_DEPTH $$depth"; cat build/flow-depth$$depth/synth_count.rpt; done

# ----------------------------------------------------------------------------
# 2. Floorplan, macros, taps and scan flops
# ----------------------------------------------------------------------------

$(FLOW_DIR)/floorplan.hash: FORCE
	$(call hash_inputs,flow/floorplan.tcl flow/floorplan.py flow/settings.py flow/scan_swap.tcl $(COMMON_FLOW) $(SDC_FILES),settings=$(call settings_hash,Floorplan))

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/synth.v $(FLOW_DIR)/floorplan.hash
	python3 flow/floorplan.py $< $(SETTINGS) $(FLOW_DIR)/outline.tcl $(FLOW_DIR)/outline.rpt
	$(call layout,flow/floorplan.tcl,$(FLOW_DIR)/2_floorplan.log)

floorplan: $(FLOW_DIR)/2_floorplan.odb

# ----------------------------------------------------------------------------
# 3. Pins
# ----------------------------------------------------------------------------

$(FLOW_DIR)/pins.hash: FORCE
	$(call hash_inputs,flow/pins.tcl flow/pins.py rtl/sneffels_odp_pkg.sv rtl/sneffels_odp.sv $(COMMON_FLOW),settings=$(call settings_hash,Pins))

$(FLOW_DIR)/3_pins.odb: $(FLOW_DIR)/2_floorplan.odb $(FLOW_DIR)/pins.hash
	python3 flow/pins.py rtl/sneffels_odp_pkg.sv rtl/sneffels_odp.sv $(SETTINGS) $(FLOW_DIR)/2_floorplan.def $(FLOW_DIR)/pin_order.tcl
	$(call layout,flow/pins.tcl,$(FLOW_DIR)/3_pins.log)

pins: $(FLOW_DIR)/3_pins.odb

# ----------------------------------------------------------------------------
# 4. Power grid
# ----------------------------------------------------------------------------

$(FLOW_DIR)/pdn.hash: FORCE
	$(call hash_inputs,flow/pdn.tcl $(COMMON_FLOW),settings=$(call settings_hash,Power grid))

$(FLOW_DIR)/4_pdn.odb: $(FLOW_DIR)/3_pins.odb $(FLOW_DIR)/pdn.hash
	$(call layout,flow/pdn.tcl,$(FLOW_DIR)/4_pdn.log)

pdn: $(FLOW_DIR)/4_pdn.odb

# ----------------------------------------------------------------------------
# 5. Placement
# ----------------------------------------------------------------------------

$(FLOW_DIR)/global.hash: FORCE
	$(call hash_inputs,flow/global_place.tcl flow/reset_place.tcl flow/scan_stitch.tcl flow/spares.tcl $(SPARES) flow/sram_clock.tcl $(COMMON_FLOW) $(SDC_FILES),settings=$(call settings_hash,Placement))

$(FLOW_DIR)/5_1_global.odb: $(FLOW_DIR)/4_pdn.odb $(FLOW_DIR)/global.hash
	$(call layout,flow/global_place.tcl,$(FLOW_DIR)/5_1_global.log)

global-place: $(FLOW_DIR)/5_1_global.odb

$(FLOW_DIR)/place.hash: FORCE
	$(call hash_inputs,flow/place.tcl flow/sram_clock.tcl flow/reports.tcl $(LAYOUT_HOOKS) $(COMMON_FLOW) $(SDC_FILES),settings=$(call settings_hash,Placement))

$(FLOW_DIR)/5_2_place.odb: $(FLOW_DIR)/5_1_global.odb $(FLOW_DIR)/place.hash
	$(call layout,flow/place.tcl,$(FLOW_DIR)/5_2_place.log)

place: $(FLOW_DIR)/5_2_place.odb

# ----------------------------------------------------------------------------
# 6. Clock tree, global route, detailed route and finish
# ----------------------------------------------------------------------------

$(FLOW_DIR)/cts.hash: FORCE
	$(call hash_inputs,flow/cts.tcl flow/sram_clock.tcl flow/reports.tcl flow/hold_margin.tcl $(LAYOUT_HOOKS) $(COMMON_FLOW) $(SDC_FILES),settings=$(call settings_hash,Timing repair))

$(FLOW_DIR)/6_1_cts.odb: $(FLOW_DIR)/5_2_place.odb $(FLOW_DIR)/cts.hash
	$(call layout,flow/cts.tcl,$(FLOW_DIR)/6_1_cts.log)

cts: $(FLOW_DIR)/6_1_cts.odb

$(FLOW_DIR)/grt.hash: FORCE
	$(call hash_inputs,flow/global_route.tcl flow/sram_clock.tcl flow/reports.tcl flow/hold_margin.tcl $(LAYOUT_HOOKS) $(COMMON_FLOW) $(SDC_FILES),settings=$(call settings_hash,Routing))

$(FLOW_DIR)/6_2_grt.odb: $(FLOW_DIR)/6_1_cts.odb $(FLOW_DIR)/grt.hash
	$(call layout,flow/global_route.tcl,$(FLOW_DIR)/6_2_grt.log)

global-route: $(FLOW_DIR)/6_2_grt.odb

$(FLOW_DIR)/route.hash: FORCE
	$(call hash_inputs,flow/route.tcl $(LAYOUT_HOOKS) $(COMMON_FLOW) $(SDC_FILES),settings=$(call settings_hash,Routing))

$(FLOW_DIR)/6_3_route.odb: $(FLOW_DIR)/6_2_grt.odb $(FLOW_DIR)/route.hash
	$(call layout,flow/route.tcl,$(FLOW_DIR)/6_3_route.log)

route: $(FLOW_DIR)/6_3_route.odb

$(FLOW_DIR)/finish.hash: FORCE
	$(call hash_inputs,flow/finish.tcl flow/sram_clock.tcl flow/reports.tcl $(LAYOUT_HOOKS) $(COMMON_FLOW) $(SDC_FILES),settings=$(call settings_hash,Finish))

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/6_3_route.odb $(FLOW_DIR)/finish.hash
	$(call layout,flow/finish.tcl,$(FLOW_DIR)/6_final.log)

# Cells and the placed, routed top merged into one GDS. The fake SRAMs have
# no layout in the kit and stay empty cells, as in the platform's own flow.
# $(call merge_gds,DEF,GDS,LOG)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
merge_gds = $(PYTHON_EXE) flow/gds_merge.py --def $(1) --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef \
	        $(PLATFORM_DIR)/lef/{fakeram_256x128,fakeregfile_128x64,fakeregfile_64x64}.lef \
	  --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_{R,L,SL}_220121a.gds \
	  --allow-empty '^fake(ram|regfile)_' --out $(2) > $(3) 2>&1 \
	  || { tail -20 $(3); exit 1; }; cat $(3)

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb flow/gds_merge.py
	$(call merge_gds,$(FLOW_DIR)/6_final.def,$@,$(FLOW_DIR)/6_final_gds.log)

finish: $(FLOW_DIR)/6_final.gds

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The views of revision REVISION are written from the routed database
# VIEWS_DB, its GDS and the modes' constraints in VIEWS_SDC into VIEWS_DIR,
# as sneffels_odp_$(REVISION).lef and so on, with their SHA-256 sums, and
# then read back. The parasitics are one extraction, which serves every
# corner (the kit's rules file has one). Each corner's timing model and each
# mode's constraints are written in a session of their own. The text views
# are committed, so the layout tool's stamp comes off their first line.
# The SPEF header must hold a *DATE line, so the extraction's time of writing
# is replaced by an empty date there. With the GDS merged without dates, a
# rebuild of the same layout gives every view the same sum.
REVISION   ?= a0
VIEWS_SDC  ?= constraints
VIEWS_DB   ?= $(FLOW_DIR)/6_final.odb
VIEWS_GDS  ?= $(FLOW_DIR)/6_final.gds
VIEWS_DEF  ?= $(FLOW_DIR)/6_final.def
VIEWS_DIR  ?= $(FLOW_DIR)/views
VIEW_NAME  := sneffels_odp_$(REVISION)
VIEW_STEPS := ss tt ff func shift abstract
VIEW_FILES := $(VIEW_NAME).gds $(VIEW_NAME).lef $(VIEW_NAME).v $(foreach corner,ss tt ff,$(VIEW_NAME)_$(corner).lib \
              $(VIEW_NAME)_$(corner).spef) $(VIEW_NAME)_func.sdc $(VIEW_NAME)_shift.sdc

# Parasitics of a routed DEF from OpenROAD's extraction, which sign-off reads
# too (flow/extract.tcl says why the layout tool's own is not taken).
# $(call extract_rc,DEF,SPEF,LOG)
extract_rc = EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2) openroad -no_splash -no_init -threads $(THREADS) -exit flow/extract.tcl \
             > $(3) 2>&1 || { tail -20 $(3); exit 1; }

# The flow builds only the A0 database. Another revision's must exist.
ifeq ($(REVISION),a0)
views: $(VIEWS_GDS)
endif
views:
	@test -f $(VIEWS_DB) -a -f $(VIEWS_GDS) || { echo "no database $(VIEWS_DB) or GDS $(VIEWS_GDS)"; exit 1; }
	mkdir -p $(VIEWS_DIR)
	rm -f $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES) $(VIEW_NAME).sha256)
	$(call extract_rc,$(VIEWS_DEF),$(VIEWS_DIR)/$(VIEW_NAME)_ss.spef,$(VIEWS_DIR)/$(VIEW_NAME)_extract.log)
	sed -i '0,/^\*DATE /s/^\*DATE .*/*DATE ""/' $(VIEWS_DIR)/$(VIEW_NAME)_ss.spef
	head -n 20 $(VIEWS_DIR)/$(VIEW_NAME)_ss.spef | grep -qx '\*DATE ""' \
	  || { echo "no *DATE line in the header of $(VIEWS_DIR)/$(VIEW_NAME)_ss.spef"; exit 1; }
	cp $(VIEWS_DIR)/$(VIEW_NAME)_ss.spef $(VIEWS_DIR)/$(VIEW_NAME)_tt.spef
	cp $(VIEWS_DIR)/$(VIEW_NAME)_ss.spef $(VIEWS_DIR)/$(VIEW_NAME)_ff.spef
	for step in $(VIEW_STEPS); do \
	  VIEW_STEP=$$step VIEW_DB=$(VIEWS_DB) VIEW_SDC_DIR=$(VIEWS_SDC) VIEW_PREFIX=$(VIEWS_DIR)/$(VIEW_NAME) \
	    $(call layout,flow/views.tcl,$(VIEWS_DIR)/$(VIEW_NAME)_$$step.log); \
	done
	sed -i '1{/generated-by:/d}' $(VIEWS_DIR)/$(VIEW_NAME).lef $(VIEWS_DIR)/$(VIEW_NAME)_*.lib $(VIEWS_DIR)/$(VIEW_NAME)_*.sdc
	cp $(VIEWS_GDS) $(VIEWS_DIR)/$(VIEW_NAME).gds
	cd $(VIEWS_DIR) && sha256sum $(VIEW_FILES) > $(VIEW_NAME).sha256
	python3 flow/views_check.py $(VIEWS_DIR) $(VIEW_NAME)

views-check:
	python3 flow/views_check.py $(VIEWS_DIR) $(VIEW_NAME)

# The check must fail on a fast timing model that carries the slow corner's
# delays, the fault of a session that holds several corners, and on SS
# parasitics that lack a net.
views-check-bad:
	rm -rf $(VIEWS_DIR)-bad && mkdir -p $(VIEWS_DIR)-bad
	for file in $(filter-out $(VIEW_NAME)_ff.lib $(VIEW_NAME)_ss.spef,$(VIEW_FILES)); do \
	  ln -s $(abspath $(VIEWS_DIR))/$$file $(VIEWS_DIR)-bad/$$file; \
	done
	sed 's/^library (\(.*\)_ss)/library (\1_ff)/' $(VIEWS_DIR)/$(VIEW_NAME)_ss.lib > $(VIEWS_DIR)-bad/$(VIEW_NAME)_ff.lib
	awk '/^\*D_NET/ && !done { skip = 1 } !skip { print } /^\*END/ && skip { skip = 0; done = 1 }' \
	  $(VIEWS_DIR)/$(VIEW_NAME)_ss.spef > $(VIEWS_DIR)-bad/$(VIEW_NAME)_ss.spef
	cd $(VIEWS_DIR)-bad && sha256sum $(VIEW_FILES) > $(VIEW_NAME).sha256
	! python3 flow/views_check.py --spef ss $(VIEWS_DIR)-bad $(VIEW_NAME) > $(VIEWS_DIR)-bad/check.log
	grep "^FAIL  liberty clock-to-output by corner" $(VIEWS_DIR)-bad/check.log
	grep "^FAIL  spef ss: 1 drivers with loads unannotated" $(VIEWS_DIR)-bad/check.log
	@echo "views_check.py fails on the fast model with the slow delays and on the missing net, as it must"

# The views of revision REVISION against another build's in VIEWS_REF, whole
# files by their SHA-256. Views written with time stamps in the GDS and SPEF
# (release 1.1 and earlier) are compared with VIEWS_STAMPS=aside, which
# zeroes the GDS's dates and leaves out the SPEF's *DATE line. The bad target
# must fail in both modes on a copy with one GDS coordinate and one SS
# capacitance changed, and in the whole-file mode alone on a dated TT SPEF.
VIEWS_STAMPS ?= compared

views-compare:
	@test -n "$(VIEWS_REF)" || { echo "give VIEWS_REF, the other build's views folder"; exit 1; }
	python3 scripts/views_compare.py --stamps $(VIEWS_STAMPS) $(VIEWS_REF) $(VIEWS_DIR) $(VIEW_NAME)

views-compare-bad:
	rm -rf $(VIEWS_DIR)-changed
	python3 scripts/views_compare.py --bad-copy $(VIEWS_DIR)-changed $(VIEWS_DIR) $(VIEW_NAME)
	! python3 scripts/views_compare.py --stamps compared $(VIEWS_DIR) $(VIEWS_DIR)-changed $(VIEW_NAME) \
	  > $(VIEWS_DIR)-changed/compare.log
	grep "^FAIL  $(VIEW_NAME).gds: SHA-256 differs" $(VIEWS_DIR)-changed/compare.log
	grep "^FAIL  $(VIEW_NAME)_ss.spef: SHA-256 differs" $(VIEWS_DIR)-changed/compare.log
	grep "^FAIL  $(VIEW_NAME)_tt.spef: SHA-256 differs" $(VIEWS_DIR)-changed/compare.log
	! python3 scripts/views_compare.py --stamps aside $(VIEWS_DIR) $(VIEWS_DIR)-changed $(VIEW_NAME) \
	  > $(VIEWS_DIR)-changed/compare_aside.log
	grep "^FAIL  $(VIEW_NAME).gds: differs beyond its stamps" $(VIEWS_DIR)-changed/compare_aside.log
	grep "^FAIL  $(VIEW_NAME)_ss.spef: differs beyond its stamps" $(VIEWS_DIR)-changed/compare_aside.log
	grep "^PASS  $(VIEW_NAME)_tt.spef: equal without the \*DATE line" $(VIEWS_DIR)-changed/compare_aside.log
	@echo "views_compare.py fails on the changed GDS coordinate and SS capacitance in both modes, and on the dated TT SPEF byte for byte, as it must"

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# The open layout tool draws in its viewer, offscreen. An error there leaves
# the viewer waiting and its exit status is 0, so the recipe times the session
# out and looks for its closing line. $(call picture,SCRIPT,LOG,VARIABLES)
picture = env $(3) PICTURE_SCRIPT=$(1) QT_QPA_PLATFORM=offscreen timeout 1800 \
            openroad -gui -no_init -threads $(THREADS) flow/picture_session.tcl > $(2) 2>&1; \
          grep -q '^picture session done' $(2) || { tail -20 $(2); exit 1; }

pictures: $(FLOW_DIR)/6_final.odb
	for stage in 2_floorplan 4_pdn 5_2_place 6_final; do \
	  rm -f $(FLOW_DIR)/$$stage.png; \
	  $(call picture,flow/picture.tcl,$(FLOW_DIR)/$$stage.picture.log,PICTURE_DEF=$(FLOW_DIR)/$$stage.def ROUTED_PNG=$(FLOW_DIR)/$$stage.png); \
	done

# The pictures that the documents show: placement by unit, routing and
# global-route congestion at about 1,600 pixels, and the small one for the
# README
LAYOUT_PICTURES := doc/layout_placement.png doc/layout_routed.png doc/layout.png doc/layout_congestion.png
layout-picture: $(FLOW_DIR)/6_final.odb
	rm -f $(LAYOUT_PICTURES)
	$(call picture,flow/picture.tcl,$(FLOW_DIR)/layout_picture.log,PICTURE_DEF=$(FLOW_DIR)/6_final.def \
	  PLACEMENT_PNG=doc/layout_placement.png ROUTED_PNG=doc/layout_routed.png SMALL_PNG=doc/layout.png)
	$(call picture,flow/picture_congestion.tcl,$(FLOW_DIR)/congestion_picture.log,PICTURE_DEF=$(FLOW_DIR)/6_2_grt.def \
	  FLOW_CONGESTION=$(FLOW_DIR)/6_2_congestion.rpt CONGESTION_PNG=doc/layout_congestion.png)
	@grep -h '^wrote\|^cells by unit\|^Total ' $(FLOW_DIR)/layout_picture.log $(FLOW_DIR)/congestion_picture.log

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The floorplan stage writes the starting outline, the first placement the
# stitched chains.
check-floorplan: $(FLOW_DIR)/5_1_global.odb
	python3 scripts/check_floorplan.py --placed $(FLOW_DIR)/5_1_global.def --floorplan $(FLOW_DIR)/2_floorplan.def

# The check must fail on a layout with dma_req_valid moved to the south edge.
check-floorplan-bad: $(FLOW_DIR)/5_1_global.odb
	perl -0pe 's/(- dma_req_valid \+.*?\+ (?:FIXED|PLACED) \( -?\d+ )-?\d+( \) )\w+/$${1}192$${2}N/s' \
	  $(FLOW_DIR)/5_1_global.def > $(FLOW_DIR)/bad_pin.def
	! python3 scripts/check_floorplan.py --placed $(FLOW_DIR)/bad_pin.def --floorplan $(FLOW_DIR)/2_floorplan.def \
	  > $(FLOW_DIR)/bad_pin.log
	grep -q "^FAIL  every port on the edge of its prefix.*dma_req_valid on south, wants north" $(FLOW_DIR)/bad_pin.log
	@echo "check_floorplan.py fails on the moved pin, as it must"

# Each stage check must stop a spoiled layout: a constraint that matches
# nothing, an unconstrained endpoint, a macro off its grid and a loose supply
# pin.
check-flow-bad: $(FLOW_DIR)/4_pdn.odb
	$(call layout,flow/checks_bad.tcl,$(FLOW_DIR)/checks_bad.log)
	@grep "^FAILED\|^MISSED\|^every" $(FLOW_DIR)/checks_bad.log

equivalence: $(FLOW_DIR)/5_1_global.odb
	$(call prove_equal,$(FLOW_DIR)/equivalence,$(FLOW_DIR)/5_1_global.v,$(TRACKER_DEPTH),$(FLOW_DIR)/rtl_files.txt,$(FLOW_DIR)/synth_stages,$(FLOW_DIR)/equivalence.log)

# The proof must fail on a copy of the placed netlist with one AND gate made an
# OR gate.
equivalence-bad: $(FLOW_DIR)/5_1_global.odb
	awk '!done && / AND2x2_ASAP7_75t_[LR] / { sub(/ AND2x2_/, " OR2x2_"); done = 1 } { print }' \
	  $(FLOW_DIR)/5_1_global.v > $(FLOW_DIR)/5_1_global_bad.v
	$(call refute_equal,$(FLOW_DIR)/equivalence_bad,$(FLOW_DIR)/5_1_global_bad.v,$(TRACKER_DEPTH),$(FLOW_DIR)/rtl_files.txt,$(FLOW_DIR)/synth_stages,$(FLOW_DIR)/equivalence_bad.log)

signoff-early: $(FLOW_DIR)/5_1_global.odb
	signoff run signoff/sneffels_odp.toml --early $(FLOW_DIR)/5_1_global.def --out build/signoff-early

# Timing and electrical checks of the routed layout, between layout runs
signoff-flow: $(FLOW_DIR)/6_final.gds
	signoff run signoff/sneffels_odp.toml --only slack,electrical --out build/signoff-flow

# Both revisions: A0 and its views with its sign-off run and own checks, and
# the B0 ECO on the A0 layout with its views, sign-off run, own checks and
# proof. Every step runs, and a revision's target fails if any step fails.
# Once the A0 layout is built the two revisions share nothing but its files,
# so 'make -j2 signoff' runs them side by side; their steps are told not to
# remake the A0 layout (make -o), so that neither checks the flow's input
# hashes while the other reads its files. Two whole sign-off runs at once
# took over 42 GB, so on a machine with less than about 64 GB run
# signoff-a0 and then signoff-b0. SIGNOFF_FLAGS passes options to
# both sign-off runs: --record, or --release once the record is committed
# (the sign-off command takes the two only in separate runs).
SIGNOFF_FLAGS ?=
A0_BUILT      := -o $(FLOW_DIR)/6_final.odb -o $(FLOW_DIR)/6_final.gds

# The layouts of the current build. The ECO and metal-change stages of B0, C0
# and E1 stay as their own targets (signoff-b0, signoff-c0, signoff-e1),
# outside this list and CI; the README names the commits at which they ran.
signoff: signoff-a0 signoff-d0 signoff-e0 signoff-f0
signoff-e1: signoff-e0

signoff-a0: $(FLOW_DIR)/6_final.gds
	@status=0; \
	$(MAKE) --no-print-directory $(A0_BUILT) views || status=1; \
	signoff run signoff/sneffels_odp.toml $(SIGNOFF_FLAGS) --out build/signoff || status=1; \
	$(MAKE) --no-print-directory $(A0_BUILT) checks || status=1; \
	exit $$status

signoff-b0: $(FLOW_DIR)/6_final.gds
	@status=0; \
	$(MAKE) --no-print-directory $(A0_BUILT) b0 || status=1; \
	$(MAKE) --no-print-directory $(A0_BUILT) views REVISION=b0 FLOW_DIR=build/b0 VIEWS_SDC=constraints/b0 || status=1; \
	signoff run signoff/sneffels_odp_b0.toml $(SIGNOFF_FLAGS) --out build/signoff-b0 || status=1; \
	$(MAKE) --no-print-directory $(A0_BUILT) b0-checks b0-equivalence b0-equivalence-bad || status=1; \
	exit $$status

# C0 on the B0 layout: the functional step and rounds, C0's views, its whole
# sign-off run, the own checks and the proofs against B0 and the patched RTL
signoff-c0: $(FLOW_DIR)/6_final.gds
	@status=0; \
	$(MAKE) --no-print-directory $(A0_BUILT) b0 || status=1; \
	$(MAKE) --no-print-directory $(A0_BUILT) c0 || status=1; \
	$(MAKE) --no-print-directory $(A0_BUILT) views REVISION=c0 FLOW_DIR=build/c0 VIEWS_SDC=constraints/b0 || status=1; \
	signoff run signoff/sneffels_odp_c0.toml $(SIGNOFF_FLAGS) --out build/signoff-c0 || status=1; \
	$(MAKE) --no-print-directory $(A0_BUILT) c0-checks c0-equivalence c0-equivalence-bad c0-rtl-equivalence || status=1; \
	exit $$status

# The record of release RELEASE (1.0: A0 and B0; 1.1: A0, B0 and C0; 1.2:
# all four): each sign-off run's verdict and figures and the sums of every
# view, after 'make signoff SIGNOFF_FLAGS="--release -j 14"'. It fails unless
# every run passed with the release bars and the release notes give each
# view's sum. RELEASE_STANDING names an earlier release build whose sign-off
# of a revision not run here stands, if every file that run read is unchanged.
# release-record-bad must fail on notes with one sum changed, and
# release-standing-bad on an earlier run that read one file otherwise.
# RELEASE_COMMIT names the commit that the release build was made from.
RELEASE          ?= 1.2
RELEASE_STEM     := doc/release_$(subst .,_,$(RELEASE))
RELEASE_COMMIT   ?= $(shell git rev-parse --short HEAD)
RELEASE_STANDING ?=
release-record:
	python3 scripts/release_record.py --release $(RELEASE) --commit $(RELEASE_COMMIT) \
	  --out $(RELEASE_STEM)_record.rst --notes $(RELEASE_STEM)_notes.rst $(if $(RELEASE_STANDING),--standing $(RELEASE_STANDING))

# A0, B0 and C0 of this build against an earlier release build: the final
# DEF and netlist byte for byte, the views with the time stamps left out
release-compare:
	@test -n "$(RELEASE_STANDING)" || { echo "give RELEASE_STANDING, the earlier release build"; exit 1; }
	@status=0; \
	for pair in flow:a0 b0:b0 c0:c0; do \
	  folder=$${pair%%:*}; revision=$${pair##*:}; \
	  for file in 6_final.def 6_final.v; do \
	    if cmp -s build/$$folder/$$file $(RELEASE_STANDING)/$$folder/$$file; then echo "PASS  $$folder/$$file equal"; \
	    else echo "FAIL  $$folder/$$file differs from $(RELEASE_STANDING)/$$folder/$$file"; status=1; fi; \
	  done; \
	  $(MAKE) --no-print-directory views-compare REVISION=$$revision FLOW_DIR=build/$$folder \
	    VIEWS_REF=$(RELEASE_STANDING)/$$folder/views VIEWS_STAMPS=aside || status=1; \
	done; exit $$status

release-standing-bad:
	@test -n "$(RELEASE_STANDING)" || { echo "give RELEASE_STANDING, the earlier release build"; exit 1; }
	rm -rf build/release-standing-bad && mkdir -p build/release-standing-bad/signoff
	for name in signoff-b0 signoff-c0 flow b0 c0; do ln -s $(abspath $(RELEASE_STANDING))/$$name build/release-standing-bad/$$name; done
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); path = next(p for p in sorted(report["inputs"]) if not p.endswith(".gds")); \
	  report["inputs"][path] = "0" * 64; json.dump(report, open(sys.argv[2], "w")); print("changed the recorded sum of", path)' \
	  $(RELEASE_STANDING)/signoff/report.json build/release-standing-bad/signoff/report.json
	! python3 scripts/release_record.py --release $(RELEASE) --commit $(RELEASE_COMMIT) --standing build/release-standing-bad \
	  --out build/release-standing-bad/record.rst > build/release-standing-bad/check.log
	grep "^not a release: A0: 1 files read by its sign-off changed" build/release-standing-bad/check.log
	@echo "release_record.py refuses an earlier sign-off that read a file otherwise, as it must"

release-record-bad:
	mkdir -p build/release-bad
	awk '!done && length($$NF) == 64 && $$NF ~ /^[0-9a-f]+$$/ { $$NF = substr($$NF, 1, 63) ($$NF ~ /0$$/ ? "1" : "0"); done = 1 } { print }' \
	  $(RELEASE_STEM)_notes.rst > build/release-bad/notes.rst
	! python3 scripts/release_record.py --release $(RELEASE) --commit $(RELEASE_COMMIT) \
	  --out build/release-bad/record.rst --notes build/release-bad/notes.rst \
	  $(if $(RELEASE_STANDING),--standing $(RELEASE_STANDING)) > build/release-bad/check.log
	grep "^notes: .* gives no line with " build/release-bad/check.log
	@echo "release_record.py fails on notes with one changed sum, as it must"

# The routed A0 layout timed at the B0 hold uncertainty and slew limit
b0-whatif: $(FLOW_DIR)/6_final.odb flow/b0_whatif.tcl
	$(call layout,flow/b0_whatif.tcl,$(FLOW_DIR)/b0_whatif.log)

# Continuous integration: the flow through global placement and its checks
ci-flow:
	$(MAKE) --no-print-directory global-place
	$(MAKE) --no-print-directory check-floorplan check-floorplan-bad check-flow-bad
	$(MAKE) --no-print-directory equivalence equivalence-bad
	$(MAKE) --no-print-directory signoff-early
