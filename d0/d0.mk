# ============================================================================
# d0.mk : revision D0, the C0 function laid out at 0.832 ns
# ============================================================================

include d0/bench_d0.mk
include checks/d0_checks.mk

D0_DIR      ?= build/d0
D0_SETTINGS := flow/d0_settings.tcl
D0_SDC_DIR  := constraints/d0
D0_STAGES   := synth floorplan pins pdn global-place place cts global-route route finish

# D0 runs the layout flow on C0's patched sources with its own settings and
# constraints. Outline, pins and the M9 mesh come out as A0's.
D0_FLOW = FLOW_DIR=$(D0_DIR) SETTINGS=$(D0_SETTINGS) SDC_DIR=$(D0_SDC_DIR) RTL_FILES="$(C0_RTL_FILES)"

.PHONY: d0 $(addprefix d0-,$(D0_STAGES)) d0-c0-endpoints

d0: c0-sources
	$(MAKE) --no-print-directory gds $(D0_FLOW)

$(addprefix d0-,$(D0_STAGES)): d0-%: c0-sources
	$(MAKE) --no-print-directory $* $(D0_FLOW)

# ----------------------------------------------------------------------------
# C0's routed layout at D0's figures
# ----------------------------------------------------------------------------

# Every failing endpoint of C0's layout at D0's constraints, by path class
# and unit, which sizes the D0 work.
D0_C0_TIMING := $(D0_DIR)/c0_timing

d0-c0-endpoints:
	@test -f $(C0_DIR)/6_final.odb -a -f $(C0_DIR)/6_final.spef || { echo "no C0 layout in $(C0_DIR)"; exit 1; }
	mkdir -p $(D0_C0_TIMING)
	for mode in func shift; do for corner in ss ff; do \
	  ENDPOINTS_DB=$(C0_DIR)/6_final.odb ENDPOINTS_SPEF=$(C0_DIR)/6_final.spef ENDPOINTS_SDC=$(D0_SDC_DIR)/$$mode.sdc \
	  ENDPOINTS_CORNER=$$corner ENDPOINTS_OUT=$(D0_C0_TIMING)/$${mode}_$$corner \
	    $(call layout,flow/d0_endpoints.tcl,$(D0_C0_TIMING)/$${mode}_$$corner.log) || exit 1; \
	  grep -h 'endpoints under' $(D0_C0_TIMING)/$${mode}_$$corner.log | sed "s/^/$$mode $$corner /"; \
	done; done
	python3 scripts/d0_endpoint_classes.py $(D0_C0_TIMING)/func_ss.setup.tsv | tee $(D0_C0_TIMING)/classes.rst

# ----------------------------------------------------------------------------
# Equivalence and sign-off
# ----------------------------------------------------------------------------

.PHONY: d0-equivalence signoff-d0

# D0's final netlist against C0's patched RTL, scan held off
d0-equivalence:
	@test -f $(D0_DIR)/6_final.v || { echo "no D0 netlist in $(D0_DIR)"; exit 1; }
	@printf '%s\n' $(abspath $(C0_RTL_FILES)) > $(D0_DIR)/rtl_files_abs.txt
	$(call prove_equal,$(D0_DIR)/equivalence,$(D0_DIR)/6_final.v,$(TRACKER_DEPTH),$(D0_DIR)/rtl_files_abs.txt,$(D0_DIR)/synth_stages,$(D0_DIR)/equivalence.log)
	@tail -1 $(D0_DIR)/equivalence.log

# The D0 layout from A0's (the frozen start), its views, the whole sign-off
# run, the own checks and the proof. Every step runs.
signoff-d0: $(A0_DIR)/6_final.gds
	@status=0; \
	$(MAKE) --no-print-directory $(A0_BUILT) d0 || status=1; \
	$(MAKE) --no-print-directory $(A0_BUILT) views REVISION=d0 FLOW_DIR=$(D0_DIR) VIEWS_SDC=$(D0_SDC_DIR) || status=1; \
	signoff run signoff/sneffels_odp_d0.toml $(SIGNOFF_FLAGS) --out build/signoff-d0 || status=1; \
	$(MAKE) --no-print-directory $(A0_BUILT) d0-checks d0-equivalence || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Hold correlation
# ----------------------------------------------------------------------------

# The flow's hold at global route against FF alone on the final extraction,
# endpoint by endpoint, for the repair margins of flow/d0_settings.tcl
.PHONY: d0-hold-correlation

d0-hold-correlation:
	@test -f $(D0_DIR)/6_2_grt.odb -a -f $(D0_DIR)/6_final.spef || { echo "no routed D0 layout in $(D0_DIR)"; exit 1; }
	mkdir -p $(D0_DIR)/correlation
	FLOW_SETTINGS=$(D0_SETTINGS) FLOW_SDC_DIR=$(D0_SDC_DIR) CORRELATION_DB=$(D0_DIR)/6_2_grt.odb \
	  CORRELATION_OUT=$(D0_DIR)/correlation/flow_grt.tsv \
	  $(call layout,flow/hold_correlation.tcl,$(D0_DIR)/correlation/flow_grt.log)
	FLOW_SETTINGS=$(D0_SETTINGS) FLOW_SDC_DIR=$(D0_SDC_DIR) CORRELATION_DB=$(D0_DIR)/6_final.odb \
	  CORRELATION_SPEF=$(D0_DIR)/6_final.spef CORRELATION_OUT=$(D0_DIR)/correlation/final_ff.tsv \
	  $(call layout,flow/hold_correlation.tcl,$(D0_DIR)/correlation/final_ff.log)
	python3 scripts/hold_correlation.py $(D0_DIR)/correlation/flow_grt.tsv $(D0_DIR)/correlation/final_ff.tsv \
	  | tee $(D0_DIR)/correlation/summary.txt

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# Placement by unit at about 1,600 pixels and the small one for the README
D0_PICTURES := doc/layout_d0_placement.png doc/layout_d0.png

.PHONY: d0-layout-picture

d0-layout-picture:
	@test -f $(D0_DIR)/6_final.def || { echo "no D0 layout in $(D0_DIR)"; exit 1; }
	rm -f $(D0_PICTURES)
	$(call picture,flow/picture.tcl,$(D0_DIR)/layout_picture.log,PICTURE_DEF=$(D0_DIR)/6_final.def \
	  PLACEMENT_PNG=doc/layout_d0_placement.png SMALL_PNG=doc/layout_d0.png)
	@grep -h '^wrote\|^cells by unit' $(D0_DIR)/layout_picture.log
