# ============================================================================
# e0_checks.mk : own checks of the E0 spare-cell base
# ============================================================================

E0_DIR            ?= build/e0
E0_CHECKS_DIR     ?= build/e0-checks
E0_SPARE_PLAN     ?= flow/e0_spares.tcl
E0_SPARE_NAMES    ?= ^spare_
E0_SCAN_REFERENCE ?= $(D0_DIR)/6_final.v
E0_SPARES_DEF     ?= $(E0_DIR)/6_final.def
E0_SPARES_NETLIST ?= $(E0_DIR)/6_final.v
E0_BAD_GROUP      ?= spare_c04_l00
E0_BAD_NET        ?= core_rst_n
E0_CHECKS         := spares scan xreset pin-order pins sram-clock hold-buffers vt utilization

# D0's checks read E0's files, with the spare cells left out of the scan
# count, the Vt share and the hold buffer area, and shown apart in the
# utilization.
E0_AS_D0 = D0_DIR=$(E0_DIR) D0_CHECKS_DIR=$(E0_CHECKS_DIR) D0_SCAN_REFERENCE=$(E0_SCAN_REFERENCE) \
           SPARE_CELLS='$(E0_SPARE_NAMES)' SPARE_DEF=$(E0_DIR)/6_final.def

.PHONY: e0-checks $(addprefix check-e0-,$(E0_CHECKS)) $(addsuffix -bad,$(addprefix check-e0-,$(E0_CHECKS)))

# $(call e0_expect_failure,NAME,MAKE_ARGUMENTS,REASON,LOG): passes only
# when check-NAME fails, and for the given reason
e0_expect_failure = $(MAKE) --no-print-directory check-$(1) $(2) > $(E0_CHECKS_DIR)/$(4).log 2>&1; \
  line=$$(grep -m1 '^FAIL $(1) ' $(E0_CHECKS_DIR)/$(4).log); \
  if echo "$$line" | grep -q -- '$(3)'; then echo "PASS $(4) fails as it must: $$line"; \
  else echo "FAIL $(4) - no failure for '$(3)', see $(E0_CHECKS_DIR)/$(4).log"; exit 1; fi

# Each check on the E0 layout, then the same check on its bad input
e0-checks:
	@mkdir -p $(E0_CHECKS_DIR); status=0; \
	for check in $(E0_CHECKS); do \
	  $(MAKE) --no-print-directory check-e0-$$check || status=1; \
	  $(MAKE) --no-print-directory check-e0-$$check-bad || status=1; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------

check-e0-spares:
	@python3 checks/spares.py --lef-dir $(KIT_LEF) --plan $(E0_SPARE_PLAN) --settings $(D0_SETTINGS) \
	  --report $(E0_DIR)/spares.rpt --name e0-spares $(E0_SPARES_DEF) $(E0_SPARES_NETLIST)

# Three bad layouts, each in both files where it touches connections: one
# spare input on a logic net, one spare output loading a logic net, and one
# grid group moved 30 um east of its place.
E0_BAD_CELLS     = $(E0_CHECKS_DIR)/spares-bad
E0_INPUT_REASON  = inputs not tied .*: 1, the first $(E0_BAD_GROUP)_nand0 A on $(E0_BAD_NET),.*
E0_OUTPUT_REASON = outputs connected: 1, the first $(E0_BAD_GROUP)_inv0 Y on $(E0_BAD_NET) .*
E0_MOVED_REASON  = from their grid point: 1, the first $(E0_BAD_GROUP) [23][0-9]\.[0-9][0-9] um

check-e0-spares-bad:
	@mkdir -p $(E0_BAD_CELLS)
	@perl -pe 's/ \( $(E0_BAD_GROUP)_nand0 A \)//; s/^(\s*- $(E0_BAD_NET) )(?=\( )/$$1( $(E0_BAD_GROUP)_nand0 A ) /' \
	  $(E0_SPARES_DEF) > $(E0_BAD_CELLS)/input.def
	@perl -pe 's/( $(E0_BAD_GROUP)_nand0 \(\.A\()$(E0_BAD_GROUP)_tie_high\)/$$1$(E0_BAD_NET))/' \
	  $(E0_SPARES_NETLIST) > $(E0_BAD_CELLS)/input.v
	@perl -pe 's/^(\s*- $(E0_BAD_NET) )(?=\( )/$$1( $(E0_BAD_GROUP)_inv0 Y ) /' $(E0_SPARES_DEF) > $(E0_BAD_CELLS)/output.def
	@perl -pe 's/( $(E0_BAD_GROUP)_inv0 \(\.A\($(E0_BAD_GROUP)_tie_low\))/$$1,\n    .Y($(E0_BAD_NET))/' \
	  $(E0_SPARES_NETLIST) > $(E0_BAD_CELLS)/output.v
	@perl -pe 's/^(\s*- $(E0_BAD_GROUP)_\S+ \S+ \+ (?:FIXED|PLACED|FIRM) \( )(\d+)/$$1 . ($$2 + 30000)/e' \
	  $(E0_SPARES_DEF) > $(E0_BAD_CELLS)/moved.def
	@$(call e0_expect_failure,e0-spares,E0_SPARES_DEF=$(E0_BAD_CELLS)/input.def,$(E0_INPUT_REASON) in the DEF,e0-spares-input-def-bad)
	@$(call e0_expect_failure,e0-spares,E0_SPARES_NETLIST=$(E0_BAD_CELLS)/input.v,$(E0_INPUT_REASON) in the netlist,e0-spares-input-netlist-bad)
	@$(call e0_expect_failure,e0-spares,E0_SPARES_DEF=$(E0_BAD_CELLS)/output.def,$(E0_OUTPUT_REASON) in the DEF,e0-spares-output-def-bad)
	@$(call e0_expect_failure,e0-spares,E0_SPARES_NETLIST=$(E0_BAD_CELLS)/output.v,$(E0_OUTPUT_REASON) in the netlist,e0-spares-output-netlist-bad)
	@$(call e0_expect_failure,e0-spares,E0_SPARES_DEF=$(E0_BAD_CELLS)/moved.def,$(E0_MOVED_REASON),e0-spares-moved-bad)

# ----------------------------------------------------------------------------
# D0's checks on E0
# ----------------------------------------------------------------------------

# D0's targets on E0's files, bad inputs included
$(addprefix check-e0-,$(filter-out spares,$(E0_CHECKS))): check-e0-%:
	@mkdir -p $(E0_CHECKS_DIR)
	@$(MAKE) --no-print-directory check-d0-$* $(E0_AS_D0)

$(addsuffix -bad,$(addprefix check-e0-,$(filter-out spares,$(E0_CHECKS)))): check-e0-%-bad:
	@mkdir -p $(E0_CHECKS_DIR)
	@$(MAKE) --no-print-directory check-d0-$*-bad $(E0_AS_D0)
