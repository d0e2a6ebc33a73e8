# ============================================================================
# e0.mk : revision E0, the spare-cell base at D0's figures
# ============================================================================

E0_DIR      ?= build/e0
E0_SPARES   := flow/e0_spares.tcl
E0_STAGES   := synth floorplan pins pdn global-place place cts global-route route finish

# E0 runs D0's flow, settings and constraints on C0's patched sources, with
# the spare stage of the plan after global placement. Outline, pins and the
# M9 mesh come out as A0's.
E0_FLOW = FLOW_DIR=$(E0_DIR) SETTINGS=$(D0_SETTINGS) SDC_DIR=$(D0_SDC_DIR) RTL_FILES="$(C0_RTL_FILES)" \
          SPARES=$(E0_SPARES)

.PHONY: e0 $(addprefix e0-,$(E0_STAGES))

e0: c0-sources
	$(MAKE) --no-print-directory gds $(E0_FLOW)

$(addprefix e0-,$(E0_STAGES)): e0-%: c0-sources
	$(MAKE) --no-print-directory $* $(E0_FLOW)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

.PHONY: e0-layout-picture

# Spare groups over the placement, at about 1,600 pixels
e0-layout-picture:
	@test -f $(E0_DIR)/6_final.def || { echo "no E0 layout in $(E0_DIR)"; exit 1; }
	rm -f doc/layout_e0_spares.png
	$(call picture,flow/picture_spares.tcl,$(E0_DIR)/spares_picture.log,PICTURE_DEF=$(E0_DIR)/6_final.def \
	  SPARES_PNG=doc/layout_e0_spares.png)
	@grep -h '^wrote' $(E0_DIR)/spares_picture.log

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

.PHONY: signoff-e0

# The E0 layout from A0's (the frozen start), its views, the whole sign-off
# run and the own checks. Every step runs.
signoff-e0: $(A0_DIR)/6_final.gds
	@status=0; \
	$(MAKE) --no-print-directory $(A0_BUILT) e0 || status=1; \
	$(MAKE) --no-print-directory $(A0_BUILT) views REVISION=e0 FLOW_DIR=$(E0_DIR) VIEWS_SDC=$(D0_SDC_DIR) || status=1; \
	signoff run signoff/sneffels_odp_e0.toml $(SIGNOFF_FLAGS) --out build/signoff-e0 || status=1; \
	$(MAKE) --no-print-directory $(A0_BUILT) e0-checks || status=1; \
	exit $$status
