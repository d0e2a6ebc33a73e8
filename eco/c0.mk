# ============================================================================
# c0.mk : revision C0, prefetch quiesce on the routed B0 layout
# ============================================================================

include tools/c0_tools.mk
include checks/c0_checks.mk

C0_DIR       ?= build/c0
C0_SRC       := $(C0_DIR)/src
C0_PATCHES   := eco/c0/rtl.patch $(wildcard eco/c0/bench.patch)
C0_DESIGN    := eco/c0/design.json
C0_RTL_FILES  = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(C0_DESIGN)"))["files"]))')
C0_INPUTS    := eco/c0_changes.py eco/c0_apply.tcl eco/c0_rounds.py eco/c0_touched.tcl $(B0_INPUTS)

.PHONY: c0 c0-sources c0-synth c0-equivalence c0-equivalence-bad c0-rtl-equivalence

c0: $(C0_DIR)/6_final.gds

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# A copy of the RTL, the bench and the macro models with the C0 patches
# applied. The frozen sources are never edited.
$(C0_DIR)/src.hash: FORCE
	$(call hash_inputs,$(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/*.mk tb/cells/*.sv macros/*.sv)) $(C0_PATCHES),c0 sources)

$(C0_SRC)/patched: $(C0_DIR)/src.hash
	rm -rf $(C0_SRC)
	mkdir -p $(C0_SRC)
	cp -r rtl tb macros $(C0_SRC)/
	for patch in $(C0_PATCHES); do patch -s -p1 -d $(C0_SRC) < $$patch || exit 1; done
	find $(C0_SRC) -name '*.orig' -delete
	touch $@

c0-sources: $(C0_SRC)/patched

# ----------------------------------------------------------------------------
# Reference netlist
# ----------------------------------------------------------------------------

# The patched RTL with the A0 synthesis script and settings
# The bench patch does not touch the RTL, so only the RTL patch counts here.
$(C0_DIR)/synth.hash: FORCE
	$(call hash_inputs,eco/c0/rtl.patch $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk,depth=$(TRACKER_DEPTH))

$(C0_DIR)/synth.v: $(C0_DIR)/synth.hash | $(C0_SRC)/patched
	@printf '%s\n' $(C0_RTL_FILES) > $(C0_DIR)/rtl_files.txt
	$(call synthesize,$(C0_DIR),$(TRACKER_DEPTH),$(C0_DIR)/rtl_files.txt,$(FUNC_SDC),$(C0_DIR)/1_synth.log)
	python3 flow/count_cells.py $@ | tee $(C0_DIR)/synth_count.rpt

c0-synth: $(C0_DIR)/synth.v

# ----------------------------------------------------------------------------
# Functional step
# ----------------------------------------------------------------------------

# The change list, then the gates on B0's routed database: fillers out, new
# cells beside their loads, legalized with every other cell locked, the
# touched nets routed again and the fill put back.
# Stages rerun when the content of their scripts changes, not their dates
$(C0_DIR)/changes.hash: FORCE
	$(call hash_inputs,eco/c0_changes.py eco/c0/rtl.patch,changes)

$(C0_DIR)/apply.hash: FORCE
	$(call hash_inputs,eco/c0_apply.tcl $(B0_INPUTS),apply)

$(C0_DIR)/rounds.hash: FORCE
	$(call hash_inputs,$(C0_INPUTS),rounds)

$(C0_DIR)/changes.tsv: $(C0_DIR)/synth.v $(B0_DIR)/6_final.odb $(C0_DIR)/changes.hash
	python3 eco/c0_changes.py eco/c0/rtl.patch $(C0_DIR)/synth.v $(B0_DIR)/6_final.v $(FLOW_HOME)/platforms/asap7/lef \
	  $(B0_LIBRARIES) $(C0_DIR) > $(C0_DIR)/changes.log || { cat $(C0_DIR)/changes.log; exit 1; }
	cat $(C0_DIR)/changes.rpt

$(C0_DIR)/functional.odb: $(C0_DIR)/changes.tsv $(C0_DIR)/apply.hash
	ECO_DB=$(B0_DIR)/6_final.odb ECO_CHANGES=$(C0_DIR)/changes.tsv ECO_OUT=$(C0_DIR)/functional \
	  $(call layout,eco/c0_apply.tcl,$(C0_DIR)/functional.log)
	@echo "functional step: $$(tr '\t\n' ' ,' < $(C0_DIR)/functional.applied.tsv)"

# ----------------------------------------------------------------------------
# Timing rounds
# ----------------------------------------------------------------------------

# As for B0, at the same figures. Layout K is timed in timing_K (K = 0 for
# the functional step) and changed into round_K+1. Moves are planned against
# B0's final placement, the placement of B0's last timed layout, so that no
# round takes a fresh 2 um.
$(C0_DIR)/6_final.odb: $(C0_DIR)/functional.odb $(C0_DIR)/rounds.hash
	rm -rf $(C0_DIR)/timing_* $(C0_DIR)/round_*
	$(call extract_rc,$(C0_DIR)/functional.def,$(C0_DIR)/functional.spef,$(C0_DIR)/functional.extract.log)
	@origin=$$(ls -d $(B0_DIR)/timing_* | sort -t_ -k2 -n | tail -1)/func_ss.place.tsv; \
	[ -f $$origin ] || { echo "no placement of B0's final layout at $$origin"; exit 1; }; \
	database=$(C0_DIR)/functional.odb; parasitics=$(C0_DIR)/functional.spef; met=0; \
	for round in $$(seq 1 $$(($(B0_ROUNDS) + 1))); do \
	  timing=$(C0_DIR)/timing_$$((round - 1)); \
	  $(call b0_timing,$$database,$$parasitics,$$timing); \
	  ECO_DB=$$database ECO_SPEF=$$parasitics ECO_CHANGES=$(C0_DIR)/changes.tsv ECO_OUT=$$timing/touched \
	    $(call layout,eco/c0_touched.tcl,$$timing/touched.log); \
	  echo "layout $$((round - 1)): $$(python3 eco/b0_rounds.py met $$timing)"; \
	  if python3 eco/b0_rounds.py met $$timing > /dev/null; then met=1; break; fi; \
	  [ $$round -le $(B0_ROUNDS) ] || break; \
	  python3 eco/b0_plan.py --timing-dir $$timing --round $$round --origin $$origin \
	    --lib-dir $(B0_LIBRARIES) > $$timing/plan.log || { cat $$timing/plan.log; exit 1; }; \
	  cat $$timing/plan.log; \
	  [ $$(wc -l < $$timing/changes.tsv) -gt 1 ] || { echo "round $$round: nothing left that the plan can fix"; break; }; \
	  ECO_DB=$$database ECO_CHANGES=$$timing/changes.tsv ECO_OUT=$(C0_DIR)/round_$$round \
	    $(call layout,eco/b0_apply.tcl,$(C0_DIR)/round_$$round.log); \
	  echo "round $$round: $$(tr '\t\n' ' ,' < $(C0_DIR)/round_$$round.applied.tsv)"; \
	  database=$(C0_DIR)/round_$$round.odb; parasitics=$(C0_DIR)/round_$$round.spef; \
	  $(call extract_rc,$(C0_DIR)/round_$$round.def,$$parasitics,$(C0_DIR)/round_$$round.extract.log); \
	done; \
	python3 eco/c0_rounds.py $(C0_DIR) $(B0_DIR) --out $(C0_DIR)/rounds.rst > $(C0_DIR)/rounds.log \
	  && [ $$met = 1 ] || { cat $(C0_DIR)/rounds.log; echo "C0 figures or budget not met, see $(C0_DIR)/rounds.rst"; exit 1; }; \
	cat $(C0_DIR)/rounds.log; \
	for kind in odb def v spef; do cp $${database%.odb}.$$kind $(C0_DIR)/6_final.$$kind; done

# ----------------------------------------------------------------------------
# GDS and equivalence
# ----------------------------------------------------------------------------

$(C0_DIR)/6_final.gds: $(C0_DIR)/6_final.odb flow/gds_merge.py
	$(call merge_gds,$(C0_DIR)/6_final.def,$@,$(C0_DIR)/6_final_gds.log)

# C0's netlist against B0's, register by register. They must differ exactly
# at registers behind the gates and pins of the change list, and each point
# is listed in $(C0_DIR)/equivalence/points.txt.
c0-equivalence: $(C0_DIR)/6_final.odb
	$(call prove_c0_points,$(C0_DIR)/equivalence,$(B0_DIR)/6_final.v,$(C0_DIR)/6_final.v,$(C0_DIR)/equivalence.log)

# One more changed gate, an inverter of the cache made a buffer, must show as
# a point that the change list does not explain.
c0-equivalence-bad: $(C0_DIR)/6_final.odb
	awk '!done && / INVx1_ASAP7_75t_L / && !/c0_cell/ { sub(/ INVx1_ASAP7_75t_L /, " BUFx2_ASAP7_75t_L "); done = 1 } { print }' \
	  $(C0_DIR)/6_final.v > $(C0_DIR)/equivalence_bad.v
	$(call refute_c0_points,$(C0_DIR)/equivalence_bad,$(B0_DIR)/6_final.v,$(C0_DIR)/equivalence_bad.v,$(C0_DIR)/equivalence_bad.log)

# C0's netlist against the patched RTL, scan held off
c0-rtl-equivalence: $(C0_DIR)/6_final.odb
	@printf '%s\n' $(abspath $(C0_RTL_FILES)) > $(C0_DIR)/rtl_files_abs.txt
	$(call prove_equal,$(C0_DIR)/rtl_equivalence,$(C0_DIR)/6_final.v,$(TRACKER_DEPTH),$(C0_DIR)/rtl_files_abs.txt,$(C0_DIR)/synth_stages,$(C0_DIR)/rtl_equivalence.log)
	@tail -1 $(C0_DIR)/rtl_equivalence.log
