# ============================================================================
# f0_checks.mk : own checks of the F0 layout
# ============================================================================

F0_DIR         ?= build/f0
F0_CHECKS_DIR  ?= build/f0-checks
F0_SPARE_NAMES ?= ^spare_
F0_CHECKS      := spares scan xreset pin-order pins sram-clock hold-buffers vt utilization

# E0's spare check and D0's layout checks read F0's files, with the spare
# cells left out of the Vt share and the hold buffer area, and shown apart in
# the utilization. F0 adds flops to E0's, so its scan check is the shift of
# every chain with every scan flop on one, without E0's member comparison.
F0_AS_E0 = E0_DIR=$(F0_DIR) E0_CHECKS_DIR=$(F0_CHECKS_DIR)
F0_AS_D0 = D0_DIR=$(F0_DIR) D0_CHECKS_DIR=$(F0_CHECKS_DIR) D0_SYNTH_NETLIST=$(F0_DIR)/synth.v \
           C0_RTL_FILES="$(F0_RTL_FILES)" SPARE_CELLS='$(F0_SPARE_NAMES)' SPARE_DEF=$(F0_DIR)/6_final.def

.PHONY: f0-checks $(addprefix check-f0-,$(F0_CHECKS)) $(addsuffix -bad,$(addprefix check-f0-,$(F0_CHECKS)))

# Each check on the F0 layout, then the same check on its bad input
f0-checks:
	@mkdir -p $(F0_CHECKS_DIR); status=0; \
	for check in $(F0_CHECKS); do \
	  $(MAKE) --no-print-directory check-f0-$$check || status=1; \
	  $(MAKE) --no-print-directory check-f0-$$check-bad || status=1; \
	done; exit $$status

check-f0-spares check-f0-spares-bad: check-f0-%:
	@mkdir -p $(F0_CHECKS_DIR)
	@$(MAKE) --no-print-directory check-e0-$* $(F0_AS_E0)

check-f0-scan:
	@$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(F0_DIR)/6_final.v SCAN_DIR=$(F0_CHECKS_DIR)/scan \
	  SPARE_CELLS='$(F0_SPARE_NAMES)'

check-f0-scan-bad:
	@$(MAKE) --no-print-directory check-scan-bad SCAN_NETLIST=$(F0_DIR)/6_final.v CHECKS_DIR=$(F0_CHECKS_DIR) \
	  SPARE_CELLS='$(F0_SPARE_NAMES)'

$(addprefix check-f0-,$(filter-out spares scan,$(F0_CHECKS))): check-f0-%:
	@mkdir -p $(F0_CHECKS_DIR)
	@$(MAKE) --no-print-directory check-d0-$* $(F0_AS_D0)

$(addsuffix -bad,$(addprefix check-f0-,$(filter-out spares scan,$(F0_CHECKS)))): check-f0-%-bad:
	@mkdir -p $(F0_CHECKS_DIR)
	@$(MAKE) --no-print-directory check-d0-$*-bad $(F0_AS_D0)
