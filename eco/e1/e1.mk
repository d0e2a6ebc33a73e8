# ============================================================================
# e1.mk : revision E1, CONTROL.replay_hold as a metal-only change on E0
# ============================================================================

E1_DIR       ?= build/e1
E1_SRC       := $(E1_DIR)/src
E1_PATCHES   := eco/c0/rtl.patch $(wildcard eco/c0/bench.patch) eco/e1/rtl.patch $(wildcard eco/e1/bench.patch)
E1_DESIGN    := eco/e1/design.json
E1_RTL_FILES  = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(E1_DESIGN)"))["files"]))')

-include eco/e1/bench_e1.mk
-include eco/e1/model_e1.mk

.PHONY: e1-sources

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# A copy of the RTL, the bench and the macro models with C0's patches and
# then E1's applied. The frozen sources and C0's patches are never edited.
$(E1_DIR)/src.hash: FORCE
	$(call hash_inputs,$(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/*.mk tb/cells/*.sv macros/*.sv)) $(E1_PATCHES),e1 sources)

$(E1_SRC)/patched: $(E1_DIR)/src.hash
	rm -rf $(E1_SRC)
	mkdir -p $(E1_SRC)
	cp -r rtl tb macros $(E1_SRC)/
	for patch in $(E1_PATCHES); do patch -s -p1 -d $(E1_SRC) < $$patch || exit 1; done
	find $(E1_SRC) -name '*.orig' -delete
	touch $@

e1-sources: $(E1_SRC)/patched

# ----------------------------------------------------------------------------
# Reference netlist
# ----------------------------------------------------------------------------

# The patched RTL with the A0 synthesis script at D0's period. The bench patch
# does not touch the RTL, so only the RTL patches count here.
.PHONY: e1-synth

$(E1_DIR)/synth.hash: FORCE
	$(call hash_inputs,eco/c0/rtl.patch eco/e1/rtl.patch $(sort $(wildcard rtl/*.sv macros/*.sv)) $(D0_SDC_DIR)/func.sdc tools/synth.tcl tools/tools.mk,depth=$(TRACKER_DEPTH))

$(E1_DIR)/synth.v: $(E1_DIR)/synth.hash | $(E1_SRC)/patched
	@printf '%s\n' $(E1_RTL_FILES) > $(E1_DIR)/rtl_files.txt
	$(call synthesize,$(E1_DIR),$(TRACKER_DEPTH),$(E1_DIR)/rtl_files.txt,$(D0_SDC_DIR)/func.sdc,$(E1_DIR)/1_synth.log)
	python3 flow/count_cells.py $@ | tee $(E1_DIR)/synth_count.rpt

e1-synth: $(E1_DIR)/synth.v

# ----------------------------------------------------------------------------
# The change on E0's routed database
# ----------------------------------------------------------------------------

# The gate list and timing rounds on E0's final database, then the changed
# nets routed in a session from a DEF in which every other net is special
# wiring, their wiring spliced into the patched DEF, and the result read,
# extracted and timed. E0's cells, places and fill are kept.
E1_GATES    := eco/e1/gates.tcl
E1_ROUNDS   := eco/e1/round1.tcl
E1_SETTINGS := eco/e1/settings.tcl
E1_TECH_LEF  = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
E1_ECO      := ECO_SETTINGS=$(E1_SETTINGS) FLOW_SETTINGS=$(D0_SETTINGS) FLOW_SPARES=$(E0_SPARES)

.PHONY: e1 e1-timing

e1: $(E1_DIR)/6_final.gds

$(E1_DIR)/apply.hash: FORCE
	$(call hash_inputs,eco/e1_apply.tcl eco/e1_lookup.tcl $(E1_GATES) $(E1_ROUNDS) $(E0_SPARES) $(D0_SETTINGS) $(COMMON_FLOW),apply)

$(E1_DIR)/route.hash: FORCE
	$(call hash_inputs,eco/e1_hold.py eco/e1_route.tcl eco/e1_splice.py $(E1_SETTINGS),route)

$(E1_DIR)/finish.hash: FORCE
	$(call hash_inputs,eco/e1_finish.tcl flow/sram_clock.tcl flow/reports.tcl $(LAYOUT_HOOKS) $(D0_SDC_DIR)/func.sdc,finish)

$(E1_DIR)/1_patched.def: $(E0_DIR)/6_final.odb $(E1_DIR)/apply.hash
	ECO_DB=$(E0_DIR)/6_final.odb ECO_GATES=$(E1_GATES) ECO_ROUNDS="$(E1_ROUNDS)" ECO_OUT=$(E1_DIR)/1_patched $(E1_ECO) \
	  $(call layout,eco/e1_apply.tcl,$(E1_DIR)/1_patched.log)
	@grep -h '^gate list\|^scan\|^timing round' $(E1_DIR)/1_patched.log

$(E1_DIR)/4_spliced.def: $(E1_DIR)/1_patched.def $(E1_DIR)/route.hash
	python3 eco/e1_hold.py $< $(E1_DIR)/1_patched.changed.txt $(E1_TECH_LEF) $(E1_DIR)/2_held.def
	ECO_HELD=$(E1_DIR)/2_held.def ECO_OUT=$(E1_DIR)/3_routed $(E1_ECO) \
	  $(call layout,eco/e1_route.tcl,$(E1_DIR)/3_routed.log)
	@test ! -s $(E1_DIR)/3_routed.drc.rpt || { echo "the routing session left violations, see $(E1_DIR)/3_routed.drc.rpt"; exit 1; }
	python3 eco/e1_splice.py $< $(E1_DIR)/3_routed.def $(E1_DIR)/1_patched.changed.txt $@

$(E1_DIR)/6_final.odb: $(E1_DIR)/4_spliced.def $(E1_DIR)/finish.hash
	FLOW_DIR=$(E1_DIR) FLOW_SDC_DIR=$(D0_SDC_DIR) ECO_DEF=$< $(E1_ECO) \
	  $(call layout,eco/e1_finish.tcl,$(E1_DIR)/6_final.log)
	@grep -h '^stage 6_final\|^least SRAM' $(E1_DIR)/6_final.log

$(E1_DIR)/6_final.gds: $(E1_DIR)/6_final.odb
	$(call merge_gds,$(E1_DIR)/6_final.def,$@,$(E1_DIR)/6_final_gds.log)

# Setup and hold by mode and corner, with the worst paths through every
# changed net
e1-timing:
	@test -f $(E1_DIR)/6_final.odb || { echo "no E1 layout in $(E1_DIR)"; exit 1; }
	@for run in func:ss func:ff shift:ss shift:ff; do mode=$${run%:*}; corner=$${run#*:}; \
	  TIMING_DB=$(E1_DIR)/6_final.odb TIMING_SPEF=$(E1_DIR)/6_final.spef TIMING_SDC=$(D0_SDC_DIR)/$$mode.sdc \
	  TIMING_CORNER=$$corner TIMING_NETS="$$(tr '\n' ' ' < $(E1_DIR)/1_patched.changed.txt)" \
	  TIMING_OUT=$(E1_DIR)/timing_$${mode}_$$corner.rpt FLOW_SETTINGS=$(D0_SETTINGS) \
	    $(call layout,eco/e1_timing.tcl,$(E1_DIR)/timing_$${mode}_$$corner.log) || exit 1; \
	done
	@grep -h 'hold .* ps' $(E1_DIR)/timing_*_ff.rpt | sort -k4 -n | head -5

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

.PHONY: e1-equivalence e1-e0-equivalence e1-e0-equivalence-bad

include tools/e1_tools.mk

# E1's final netlist against its patched RTL, scan held off
e1-equivalence:
	@test -f $(E1_DIR)/6_final.v || { echo "no E1 netlist in $(E1_DIR)"; exit 1; }
	@printf '%s\n' $(abspath $(E1_RTL_FILES)) > $(E1_DIR)/rtl_files_abs.txt
	$(call prove_equal,$(E1_DIR)/equivalence,$(E1_DIR)/6_final.v,$(TRACKER_DEPTH),$(E1_DIR)/rtl_files_abs.txt,$(E1_DIR)/synth_stages,$(E1_DIR)/equivalence.log)
	@tail -1 $(E1_DIR)/equivalence.log

# The pins that the gate list and rounds moved, as the point check reads them
$(E1_DIR)/changes.tsv: $(E1_DIR)/1_patched.def
	awk -F'\t' 'NR > 1 { print "connect\t" $$1 "\t" $$2 }' $(E1_DIR)/1_patched.applied.tsv | sed 's/\\//g' > $@

# One row for each pin that the gate list and rounds moved: its net in E0
# and its net in E1, as the own checks read them
$(E1_DIR)/gate_list.tsv: $(E1_DIR)/1_patched.def
	python3 -c 'import sys; rows = {}; \
	  [rows.setdefault((f[0], f[1]), [f[2], f[3]]).__setitem__(1, f[3]) for f in \
	   (line.rstrip("\n").replace("\\", "").split("\t") for line in list(open(sys.argv[1]))[1:])]; \
	  print("instance\tpin\te0_net\te1_net"); [print(f"{i}\t{p}\t{a}\t{b}") for (i, p), (a, b) in rows.items()]' \
	  $(E1_DIR)/1_patched.applied.tsv > $@

# E1's netlist against E0's, register by register. They must differ exactly
# at registers and outputs behind the pins that the gate list moved, and each
# point is listed in $(E1_DIR)/e0_equivalence/points.txt.
e1-e0-equivalence: $(E1_DIR)/changes.tsv
	$(call prove_e1_points,$(E1_DIR)/e0_equivalence,$(E0_DIR)/6_final.v,$(E1_DIR)/6_final.v,$<,$(E1_DIR)/e0_equivalence.log)

# One more changed gate, an inverter of the cache made a buffer, must show as
# a point that the gate list does not explain.
e1-e0-equivalence-bad: $(E1_DIR)/changes.tsv
	awk '!done && / INVx1_ASAP7_75t_L / && !/spare_/ { sub(/ INVx1_ASAP7_75t_L /, " BUFx2_ASAP7_75t_L "); done = 1 } { print }' \
	  $(E1_DIR)/6_final.v > $(E1_DIR)/e0_equivalence_bad.v
	$(call refute_e1_points,$(E1_DIR)/e0_equivalence_bad,$(E0_DIR)/6_final.v,$(E1_DIR)/e0_equivalence_bad.v,$<,$(E1_DIR)/e0_equivalence_bad.log)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

.PHONY: e1-layout-picture

# Spare groups over the placement, the spares that the change uses marked
e1-layout-picture:
	@test -f $(E1_DIR)/6_final.def || { echo "no E1 layout in $(E1_DIR)"; exit 1; }
	rm -f doc/layout_e1_spares.png
	$(call picture,flow/picture_spares.tcl,$(E1_DIR)/spares_picture.log,PICTURE_DEF=$(E1_DIR)/6_final.def \
	  SPARES_PNG=doc/layout_e1_spares.png SPARES_USED=$(abspath $(E1_DIR)/1_patched.spares.txt))
	@grep -h '^wrote' $(E1_DIR)/spares_picture.log

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

.PHONY: signoff-e1

# The change on E0's layout, E1's views, the whole sign-off run, the own
# checks and the proofs against E0. E0 must be built first (signoff-e0).
signoff-e1:
	@status=0; \
	$(MAKE) --no-print-directory $(A0_BUILT) -o $(E0_DIR)/6_final.odb e1-sources e1-synth e1 || status=1; \
	$(MAKE) --no-print-directory $(A0_BUILT) -o $(E0_DIR)/6_final.odb views REVISION=e1 FLOW_DIR=$(E1_DIR) VIEWS_SDC=$(D0_SDC_DIR) || status=1; \
	signoff run signoff/sneffels_odp_e1.toml $(SIGNOFF_FLAGS) --out build/signoff-e1 || status=1; \
	$(MAKE) --no-print-directory $(A0_BUILT) -o $(E0_DIR)/6_final.odb e1-checks e1-d0-checks e1-e0-equivalence e1-e0-equivalence-bad || status=1; \
	exit $$status
