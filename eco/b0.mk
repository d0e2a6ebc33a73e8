# ============================================================================
# b0.mk : revision B0, the hold and slew ECO on the routed A0 layout
# ============================================================================

include tools/b0_tools.mk
include checks/b0_checks.mk

A0_DIR              ?= build/flow
B0_DIR              ?= build/b0
# A hold uncertainty in ps for a trial run; empty for the B0 figure
B0_HOLD_UNCERTAINTY ?=
B0_ROUNDS           := $(shell awk '$$2 == "eco_rounds" { print $$3 }' eco/b0_settings.tcl)
B0_LIBRARIES        := $(FLOW_HOME)/platforms/asap7/lib/NLDM
B0_INPUTS           := eco/b0_settings.tcl eco/b0_timing.tcl eco/b0_plan.py eco/b0_apply.tcl eco/b0_rounds.py flow/extract.tcl \
                       constraints/b0/func.sdc constraints/b0/shift.sdc constraints/func.sdc constraints/shift.sdc \
                       constraints/common.sdc flow/settings.tcl flow/settings.py flow/libraries.tcl flow/checks.tcl \
                       tools/layout_hooks.tcl

.PHONY: b0 b0-equivalence b0-equivalence-bad

b0: $(B0_DIR)/6_final.gds

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

# Both modes of a layout timed at the B0 figures, a session for each mode and
# corner. The functional run at SS comes last and also gives the setup slack
# at the pins of the other runs' paths.
# $(call b0_timing,DATABASE,SPEF,DIR)
b0_timing = mkdir -p $(3); \
  for mode in shift func; do for corner in ff ss; do \
    pins=""; [ $$mode$$corner = funcss ] && pins="$(3)/shift_ff.pins.tsv $(3)/shift_ss.pins.tsv $(3)/func_ff.pins.tsv"; \
    ECO_DB=$(1) ECO_SPEF=$(2) ECO_MODE=$$mode ECO_CORNER=$$corner ECO_OUT=$(3)/$${mode}_$$corner ECO_PINS="$$pins" \
      ECO_HOLD_UNCERTAINTY=$(B0_HOLD_UNCERTAINTY) $(call layout,eco/b0_timing.tcl,$(3)/$${mode}_$$corner.log); \
  done; done

# Layout K is timed in timing_K (K = 0 for A0), planned there and changed into
# round_K+1, until the B0 figures are met or the rounds run out. The stage
# fails when they are not met or the changes exceed the budget, and then
# leaves its rounds without a final layout.
$(B0_DIR)/6_final.odb: $(A0_DIR)/6_final.odb $(B0_INPUTS)
	rm -rf $(B0_DIR)
	mkdir -p $(B0_DIR)
	$(call extract_rc,$(A0_DIR)/6_final.def,$(B0_DIR)/round_0.spef,$(B0_DIR)/round_0.extract.log)
	@database=$(A0_DIR)/6_final.odb; parasitics=$(B0_DIR)/round_0.spef; met=0; \
	for round in $$(seq 1 $$(($(B0_ROUNDS) + 1))); do \
	  timing=$(B0_DIR)/timing_$$((round - 1)); \
	  $(call b0_timing,$$database,$$parasitics,$$timing); \
	  echo "layout $$((round - 1)): $$(python3 eco/b0_rounds.py met $$timing)"; \
	  if python3 eco/b0_rounds.py met $$timing > /dev/null; then met=1; break; fi; \
	  [ $$round -le $(B0_ROUNDS) ] || break; \
	  python3 eco/b0_plan.py --timing-dir $$timing --round $$round --origin $(B0_DIR)/timing_0/func_ss.place.tsv \
	    --lib-dir $(B0_LIBRARIES) > $$timing/plan.log || { cat $$timing/plan.log; exit 1; }; \
	  cat $$timing/plan.log; \
	  [ $$(wc -l < $$timing/changes.tsv) -gt 1 ] || { echo "round $$round: nothing left that the plan can fix"; break; }; \
	  ECO_DB=$$database ECO_CHANGES=$$timing/changes.tsv ECO_OUT=$(B0_DIR)/round_$$round \
	    $(call layout,eco/b0_apply.tcl,$(B0_DIR)/round_$$round.log); \
	  echo "round $$round: $$(tr '\t\n' ' ,' < $(B0_DIR)/round_$$round.applied.tsv)"; \
	  database=$(B0_DIR)/round_$$round.odb; parasitics=$(B0_DIR)/round_$$round.spef; \
	  $(call extract_rc,$(B0_DIR)/round_$$round.def,$$parasitics,$(B0_DIR)/round_$$round.extract.log); \
	done; \
	python3 eco/b0_rounds.py table $(B0_DIR) $(A0_DIR) --out $(B0_DIR)/rounds.rst > $(B0_DIR)/rounds.log \
	  && [ $$met = 1 ] || { cat $(B0_DIR)/rounds.rst; echo "B0 figures or budget not met, see $(B0_DIR)/rounds.rst"; exit 1; }; \
	tail -n +$$(grep -n '^3. Budget' $(B0_DIR)/rounds.rst | cut -d: -f1) $(B0_DIR)/rounds.rst; \
	for kind in odb def v spef; do cp $${database%.odb}.$$kind $(B0_DIR)/6_final.$$kind; done

# ----------------------------------------------------------------------------
# GDS and equivalence
# ----------------------------------------------------------------------------

$(B0_DIR)/6_final.gds: $(B0_DIR)/6_final.odb flow/gds_merge.py
	$(call merge_gds,$(B0_DIR)/6_final.def,$@,$(B0_DIR)/6_final_gds.log)

# The B0 netlist against the A0 netlist, register by register
b0-equivalence: $(B0_DIR)/6_final.odb
	$(call prove_b0_equal,$(B0_DIR)/equivalence,$(A0_DIR)/6_final.v,$(B0_DIR)/6_final.v,$(B0_DIR)/equivalence.log)

# The proof must fail on a copy of the B0 netlist with one inverter made a
# buffer.
b0-equivalence-bad: $(B0_DIR)/6_final.odb
	awk '!done && / INVx1_ASAP7_75t_L / { sub(/ INVx1_ASAP7_75t_L /, " BUFx2_ASAP7_75t_L "); done = 1 } { print }' \
	  $(B0_DIR)/6_final.v > $(B0_DIR)/equivalence_bad.v
	$(call refute_b0_equal,$(B0_DIR)/equivalence_bad,$(A0_DIR)/6_final.v,$(B0_DIR)/equivalence_bad.v,$(B0_DIR)/equivalence_bad.log)
	@echo "the proof fails on the changed netlist, as it must"
