# ============================================================================
# Makefile : sneffels_odp build, flow stages and checks
# ============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := help

-include model/model.mk
-include tb/bench.mk
-include checks/checks.mk
include tools/tools.mk

FLOW_DIR      ?= build/flow
TRACKER_DEPTH ?= 24
RTL_FILES     ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC      := constraints/func.sdc
SDC_FILES     := constraints/func.sdc constraints/shift.sdc constraints/common.sdc
COMMON_FLOW   := flow/settings.tcl flow/libraries.tcl flow/checks.tcl
export FLOW_DIR

.PHONY: help synth trial-synthesis floorplan pins pdn global-place place pictures \
        ci-flow check-floorplan check-floorplan-bad equivalence signoff-early FORCE

help:
	@echo "stages:  synth floorplan pins pdn global-place place pictures"
	@echo "checks:  ci-flow check-floorplan check-floorplan-bad equivalence signoff-early"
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
	$(call hash_inputs,flow/floorplan.tcl flow/floorplan.py flow/settings.py flow/scan_swap.tcl $(COMMON_FLOW) $(SDC_FILES))

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/synth.v $(FLOW_DIR)/floorplan.hash
	python3 flow/floorplan.py $< flow/settings.tcl $(FLOW_DIR)/outline.tcl $(FLOW_DIR)/outline.rpt
	$(call layout,flow/floorplan.tcl,$(FLOW_DIR)/2_floorplan.log)

floorplan: $(FLOW_DIR)/2_floorplan.odb

# ----------------------------------------------------------------------------
# 3. Pins
# ----------------------------------------------------------------------------

$(FLOW_DIR)/pins.hash: FORCE
	$(call hash_inputs,flow/pins.tcl flow/pins.py rtl/sneffels_odp_pkg.sv rtl/sneffels_odp.sv $(COMMON_FLOW))

$(FLOW_DIR)/3_pins.odb: $(FLOW_DIR)/2_floorplan.odb $(FLOW_DIR)/pins.hash
	python3 flow/pins.py rtl/sneffels_odp_pkg.sv rtl/sneffels_odp.sv flow/settings.tcl $(FLOW_DIR)/2_floorplan.def $(FLOW_DIR)/pin_order.tcl
	$(call layout,flow/pins.tcl,$(FLOW_DIR)/3_pins.log)

pins: $(FLOW_DIR)/3_pins.odb

# ----------------------------------------------------------------------------
# 4. Power grid
# ----------------------------------------------------------------------------

$(FLOW_DIR)/pdn.hash: FORCE
	$(call hash_inputs,flow/pdn.tcl $(COMMON_FLOW))

$(FLOW_DIR)/4_pdn.odb: $(FLOW_DIR)/3_pins.odb $(FLOW_DIR)/pdn.hash
	$(call layout,flow/pdn.tcl,$(FLOW_DIR)/4_pdn.log)

pdn: $(FLOW_DIR)/4_pdn.odb

# ----------------------------------------------------------------------------
# 5. Placement
# ----------------------------------------------------------------------------

$(FLOW_DIR)/global.hash: FORCE
	$(call hash_inputs,flow/global_place.tcl flow/scan_stitch.tcl $(COMMON_FLOW) $(SDC_FILES))

$(FLOW_DIR)/5_1_global.odb: $(FLOW_DIR)/4_pdn.odb $(FLOW_DIR)/global.hash
	$(call layout,flow/global_place.tcl,$(FLOW_DIR)/5_1_global.log)

global-place: $(FLOW_DIR)/5_1_global.odb

$(FLOW_DIR)/place.hash: FORCE
	$(call hash_inputs,flow/place.tcl flow/sram_clock.tcl $(COMMON_FLOW) $(SDC_FILES))

$(FLOW_DIR)/5_2_place.odb: $(FLOW_DIR)/5_1_global.odb $(FLOW_DIR)/place.hash
	$(call layout,flow/place.tcl,$(FLOW_DIR)/5_2_place.log)

place: $(FLOW_DIR)/5_2_place.odb

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

pictures: $(FLOW_DIR)/5_2_place.odb
	for stage in 2_floorplan 4_pdn 5_2_place; do \
	  QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/$$stage.def PICTURE_PNG=$(FLOW_DIR)/$$stage.png \
	    openroad -no_init -exit flow/picture.tcl > $(FLOW_DIR)/$$stage.picture.log 2>&1 || exit 1; \
	done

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

equivalence: $(FLOW_DIR)/5_1_global.odb
	$(call prove_equal,$(FLOW_DIR)/equivalence,$(FLOW_DIR)/5_1_global.v,$(TRACKER_DEPTH),$(FLOW_DIR)/rtl_files.txt,$(FLOW_DIR)/synth_stages,$(FLOW_DIR)/equivalence.log)

signoff-early: $(FLOW_DIR)/5_1_global.odb
	signoff run signoff/sneffels_odp.toml --early $(FLOW_DIR)/5_1_global.def --out build/signoff-early

# Continuous integration: the flow through global placement and its checks
ci-flow:
	$(MAKE) --no-print-directory global-place
	$(MAKE) --no-print-directory check-floorplan check-floorplan-bad
	$(MAKE) --no-print-directory equivalence
	$(MAKE) --no-print-directory signoff-early
