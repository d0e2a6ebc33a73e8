# ============================================================================
# d0_checks.mk : own checks of the D0 layout
# ============================================================================

D0_DIR            ?= build/d0
D0_CHECKS_DIR     ?= $(D0_DIR)/checks
D0_NETLIST        ?= $(D0_DIR)/6_final.v
D0_SYNTH_NETLIST  ?= $(D0_DIR)/synth.v
D0_FINAL_DEF      ?= $(D0_DIR)/6_final.def
D0_FLOORPLAN_DEF  ?= $(D0_DIR)/2_floorplan.def
D0_PIN_REFERENCE  ?= $(A0_DIR)/6_final.def
D0_SCAN_REFERENCE ?= $(B0_DIR)/6_final.v
D0_SLVT_PLAN      ?= 20
D0_CHECKS         := scan xreset pin-order pins sram-clock hold-buffers vt utilization

.PHONY: d0-checks $(addprefix check-d0-,$(D0_CHECKS)) $(addsuffix -bad,$(addprefix check-d0-,$(D0_CHECKS)))

# $(call d0_expect_failure,NAME,MAKE_ARGUMENTS,REASON): passes only when
# check-NAME fails, and for the given reason
d0_expect_failure = $(MAKE) --no-print-directory check-$(1) $(2) > $(D0_CHECKS_DIR)/$(1)-bad.log 2>&1; \
  line=$$(grep -m1 '^FAIL $(1) ' $(D0_CHECKS_DIR)/$(1)-bad.log); \
  if echo "$$line" | grep -q -- '$(3)'; then echo "PASS $(1)-bad fails as it must: $$line"; \
  else echo "FAIL $(1)-bad - no failure for '$(3)', see $(D0_CHECKS_DIR)/$(1)-bad.log"; exit 1; fi

# Each check on the D0 layout, then the same check on its bad input
d0-checks:
	@mkdir -p $(D0_CHECKS_DIR); status=0; \
	for check in $(D0_CHECKS); do \
	  $(MAKE) --no-print-directory check-d0-$$check || status=1; \
	  $(MAKE) --no-print-directory check-d0-$$check-bad || status=1; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Scan shift and chained flops
# ----------------------------------------------------------------------------

# D0 stitches its chains anew, so only the ports and the set of chained flops
# are held to B0's, not the order.
check-d0-scan:
	@mkdir -p $(D0_CHECKS_DIR)
	@python3 checks/scan_members.py --name d0-scan $(spare_option) $(D0_SCAN_REFERENCE) $(D0_NETLIST)
	@$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(D0_NETLIST) SCAN_DIR=$(D0_CHECKS_DIR)/scan \
	  > $(D0_CHECKS_DIR)/scan.log 2>&1; $(call verdict,scan,$(D0_CHECKS_DIR)/scan.log); echo "$$line"; [ $$ok = 1 ]

# One scan flop without scan_en, and one scan flop renamed, so that a flop of
# B0 is on no chain and a chained flop is new
check-d0-scan-bad:
	@mkdir -p $(D0_CHECKS_DIR)
	@$(MAKE) --no-print-directory check-scan-bad SCAN_NETLIST=$(D0_NETLIST) CHECKS_DIR=$(D0_CHECKS_DIR)
	@perl -pe 's/^(\s*SDFH\S+ \S+?)( +\()/$$1_renamed$$2/ if /^\s*SDFH/ && ++$$flops == 3000' \
	  $(D0_NETLIST) > $(D0_CHECKS_DIR)/scan-renamed.v
	@$(call d0_expect_failure,d0-scan,D0_NETLIST=$(D0_CHECKS_DIR)/scan-renamed.v,on no chain)

# ----------------------------------------------------------------------------
# Four-state outputs after each reset
# ----------------------------------------------------------------------------

check-d0-xreset:
	@for file in $(C0_RTL_FILES); do [ -f $$file ] || { echo "FAIL xreset - missing $$file"; exit 1; }; done
	@$(MAKE) --no-print-directory check-xreset RTL_FILES="$(C0_RTL_FILES)" XRESET_DIR=$(D0_CHECKS_DIR)/xreset \
	  XRESET_NETLISTS="$(D0_SYNTH_NETLIST) $(D0_NETLIST)"

# Both flops of the core reset synchronizer never reset in the final
# netlist, so the core flops keep their unknown power-up state
check-d0-xreset-bad:
	@mkdir -p $(D0_CHECKS_DIR)
	@perl -0777 -pe 's/(\\u_core_reset\.stage_\S+ +\([^;]*?\.RESETN\()[^)]*/$${1}1\x27b1/g' \
	  $(D0_NETLIST) > $(D0_CHECKS_DIR)/xreset-uncleared.v
	@$(call d0_expect_failure,xreset,RTL_FILES="$(C0_RTL_FILES)" XRESET_DIR=$(D0_CHECKS_DIR)/xreset-bad \
	  XRESET_SEEDS=1 XRESET_NETLISTS=$(D0_CHECKS_DIR)/xreset-uncleared.v,unknown control output)

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

check-d0-pin-order:
	@$(MAKE) --no-print-directory check-pin-order LAYOUT_DEF=$(D0_FINAL_DEF)

check-d0-pin-order-bad:
	@mkdir -p $(D0_CHECKS_DIR)
	@$(MAKE) --no-print-directory check-pin-order-bad LAYOUT_DEF=$(D0_FINAL_DEF) CHECKS_DIR=$(D0_CHECKS_DIR)

check-d0-pins:
	@python3 checks/pin_compare.py --name d0-pins $(D0_PIN_REFERENCE) $(D0_FINAL_DEF)

# One north pin moved a pin pitch east, and two south scan pins swapped
check-d0-pins-bad:
	@mkdir -p $(D0_CHECKS_DIR)
	@perl -0777 -pe 's/(\n\s*- dma_req_valid .*?\+ (?:PLACED|FIXED) \( )(-?\d+)/$$1 . ($$2 + 384)/se' \
	  $(D0_FINAL_DEF) > $(D0_CHECKS_DIR)/pins-moved.def
	@perl -pe 's/^(\s*- )scan_in\[([01])\] \+ NET scan_in\[\2\] /$$1 . "scan_in[" . (1 - $$2) . "] + NET scan_in[" . (1 - $$2) . "] "/e' \
	  $(D0_FINAL_DEF) > $(D0_CHECKS_DIR)/pins-swapped.def
	@$(call d0_expect_failure,d0-pins,D0_FINAL_DEF=$(D0_CHECKS_DIR)/pins-moved.def,dma_req_valid placed at)
	@$(call d0_expect_failure,d0-pins,D0_FINAL_DEF=$(D0_CHECKS_DIR)/pins-swapped.def,2 differences .*scan_in.0. )

# ----------------------------------------------------------------------------
# SRAM clock lead
# ----------------------------------------------------------------------------

# The lead script falls back to placement estimates when no SPEF lies beside
# the DEF. D0's figure must come from extracted wires, so a missing SPEF fails.
check-d0-sram-clock:
	@[ -f $(D0_FINAL_DEF:.def=.spef) ] || { echo "FAIL sram-clock - missing $(D0_FINAL_DEF:.def=.spef)"; exit 1; }
	@$(MAKE) --no-print-directory check-sram-clock CLOCK_DEF=$(D0_FINAL_DEF) SRAM_LEAD_DIR=$(D0_CHECKS_DIR)/sram-clock

check-d0-sram-clock-bad:
	@mkdir -p $(D0_CHECKS_DIR)
	@$(MAKE) --no-print-directory check-sram-clock-bad CLOCK_DEF=$(D0_FINAL_DEF) CHECKS_DIR=$(D0_CHECKS_DIR)

# ----------------------------------------------------------------------------
# Hold buffers, Vt mix and outline
# ----------------------------------------------------------------------------

check-d0-hold-buffers:
	@$(MAKE) --no-print-directory check-hold-buffers HOLD_DEF=$(D0_FINAL_DEF)

check-d0-hold-buffers-bad:
	@mkdir -p $(D0_CHECKS_DIR)
	@$(MAKE) --no-print-directory check-hold-buffers-bad HOLD_DEF=$(D0_FINAL_DEF) CHECKS_DIR=$(D0_CHECKS_DIR)

check-d0-vt:
	@set -o pipefail; $(MAKE) --no-print-directory check-vt LAYOUT_DEF=$(D0_FINAL_DEF) \
	  | sed -E 's/^((PASS|FAIL) vt SLVT [0-9.]+ %)/\1 (planned about $(D0_SLVT_PLAN) %)/'

check-d0-vt-bad:
	@mkdir -p $(D0_CHECKS_DIR)
	@$(MAKE) --no-print-directory check-vt-bad LAYOUT_DEF=$(D0_FINAL_DEF) CHECKS_DIR=$(D0_CHECKS_DIR)

check-d0-utilization:
	@$(MAKE) --no-print-directory check-utilization FLOORPLAN_DEF=$(D0_FLOORPLAN_DEF)

check-d0-utilization-bad:
	@mkdir -p $(D0_CHECKS_DIR)
	@$(MAKE) --no-print-directory check-utilization-bad FLOORPLAN_DEF=$(D0_FLOORPLAN_DEF) CHECKS_DIR=$(D0_CHECKS_DIR)
