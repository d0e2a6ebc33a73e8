# ============================================================================
# f0.mk : revision F0, E1's function with the mended RTL, laid out
# ============================================================================

F0_DIR       ?= build/f0
F0_SRC        = $(F0_DIR)/src
F0_DESIGN    := f0/design.json
F0_RTL_PATCH := $(wildcard f0/rtl.patch)
F0_TB_PATCH  := $(wildcard f0/bench.patch)
F0_PATCHES   := eco/c0/rtl.patch eco/c0/bench.patch eco/e1/rtl.patch eco/e1/bench.patch $(F0_RTL_PATCH) $(F0_TB_PATCH)
F0_RTL_FILES  = $(patsubst build/f0/%,$(F0_DIR)/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(F0_DESIGN)"))["files"]))'))

-include f0/bench_f0.mk

.PHONY: f0-sources

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# A copy of the RTL, the bench and the macro models with the C0 and E1
# patches and then F0's applied. The frozen sources and earlier patches are
# never edited.
$(F0_DIR)/src.hash: FORCE
	$(call hash_inputs,$(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/*.mk tb/cells/*.sv macros/*.sv)) $(F0_PATCHES),f0 sources)

$(F0_SRC)/patched: $(F0_DIR)/src.hash
	rm -rf $(F0_SRC)
	mkdir -p $(F0_SRC)
	cp -r rtl tb macros $(F0_SRC)/
	for patch in $(F0_PATCHES); do patch -s -p1 -d $(F0_SRC) < $$patch || exit 1; done
	find $(F0_SRC) -name '*.orig' -delete
	touch $@

f0-sources: $(F0_SRC)/patched

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

F0_SETTINGS := flow/f0_settings.tcl
F0_SDC_DIR  := constraints/f0
F0_SPARES   := $(E0_SPARES)
F0_STAGES   := synth floorplan pins pdn global-place place cts global-route route finish

# F0 runs E0's flow with the spare stage, D0's settings with the reset
# synchronizers fixed beside their pin, its own constraints and the mended
# sources. Outline, pins and the M9 mesh come out as A0's.
F0_FLOW = FLOW_DIR=$(F0_DIR) SETTINGS=$(F0_SETTINGS) SDC_DIR=$(F0_SDC_DIR) RTL_FILES="$(F0_RTL_FILES)" \
          SPARES=$(F0_SPARES)

.PHONY: f0 $(addprefix f0-,$(F0_STAGES))

f0: f0-sources
	$(MAKE) --no-print-directory gds $(F0_FLOW)

$(addprefix f0-,$(F0_STAGES)): f0-%: f0-sources
	$(MAKE) --no-print-directory $* $(F0_FLOW)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

.PHONY: f0-equivalence

# F0's final netlist against its patched RTL, scan held off
f0-equivalence:
	@test -f $(F0_DIR)/6_final.v || { echo "no F0 netlist in $(F0_DIR)"; exit 1; }
	@printf '%s\n' $(abspath $(F0_RTL_FILES)) > $(F0_DIR)/rtl_files_abs.txt
	$(call prove_equal,$(F0_DIR)/equivalence,$(F0_DIR)/6_final.v,$(TRACKER_DEPTH),$(F0_DIR)/rtl_files_abs.txt,$(F0_DIR)/synth_stages,$(F0_DIR)/equivalence.log)
	@tail -1 $(F0_DIR)/equivalence.log

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

F0_PICTURES := doc/layout_f0_placement.png doc/layout_f0.png

.PHONY: f0-layout-picture

# Placement by unit at about 1,600 pixels and the small one for the README
f0-layout-picture:
	@test -f $(F0_DIR)/6_final.def || { echo "no F0 layout in $(F0_DIR)"; exit 1; }
	rm -f $(F0_PICTURES)
	$(call picture,flow/picture.tcl,$(F0_DIR)/layout_picture.log,PICTURE_DEF=$(F0_DIR)/6_final.def \
	  PLACEMENT_PNG=doc/layout_f0_placement.png SMALL_PNG=doc/layout_f0.png)
	@grep -h '^wrote\|^cells by unit' $(F0_DIR)/layout_picture.log

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

.PHONY: signoff-f0

# The F0 layout from A0's (the frozen start), its views, the whole sign-off
# run, the own checks and the proof. Every step runs.
signoff-f0: $(A0_DIR)/6_final.gds
	@status=0; \
	$(MAKE) --no-print-directory $(A0_BUILT) f0 || status=1; \
	$(MAKE) --no-print-directory $(A0_BUILT) views REVISION=f0 FLOW_DIR=$(F0_DIR) VIEWS_SDC=$(F0_SDC_DIR) || status=1; \
	signoff run signoff/sneffels_odp_f0.toml $(SIGNOFF_FLAGS) --out build/signoff-f0 || status=1; \
	$(MAKE) --no-print-directory $(A0_BUILT) f0-checks f0-equivalence || status=1; \
	exit $$status
