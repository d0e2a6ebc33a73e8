# ============================================================================
# c0_checks.mk : own checks of the C0 layout against B0
# ============================================================================

C0_CHECKS_DIR ?= $(C0_DIR)/checks
C0_START_DEF  ?= $(B0_DIR)/6_final.def
C0_LAYOUTS    ?= $(C0_DIR)/functional.def $(sort $(wildcard $(C0_DIR)/round_*.def))
C0_LEF_DIR    := $(FLOW_HOME)/platforms/asap7/lef

.PHONY: c0-checks check-c0-moves check-c0-moves-bad check-c0-budget check-c0-budget-bad check-c0-scan check-c0-scan-bad \
        check-c0-xreset

# $(call c0_expect_failure,NAME,MAKE_ARGUMENTS,REASON): passes only when
# check-NAME fails, and for the given reason
c0_expect_failure = $(MAKE) --no-print-directory check-$(1) $(2) > $(C0_CHECKS_DIR)/$(1)-bad.log 2>&1; \
  line=$$(grep -m1 '^FAIL $(1) ' $(C0_CHECKS_DIR)/$(1)-bad.log); \
  if echo "$$line" | grep -q -- '$(3)'; then echo "PASS $(1)-bad fails as it must: $$line"; \
  else echo "FAIL $(1)-bad - no failure for '$(3)', see $(C0_CHECKS_DIR)/$(1)-bad.log"; exit 1; fi

# The C0 checks, the scan and four-state checks on C0's netlists, and the
# hold buffer area and SLVT share on the C0 layout
c0-checks:
	@mkdir -p $(C0_CHECKS_DIR); status=0; \
	for check in c0-moves c0-moves-bad c0-budget c0-budget-bad c0-scan c0-scan-bad c0-xreset; do \
	  $(MAKE) --no-print-directory check-$$check || status=1; \
	done; \
	$(MAKE) --no-print-directory check-hold-buffers HOLD_DEF=$(C0_DIR)/6_final.def || status=1; \
	$(MAKE) --no-print-directory check-vt LAYOUT_DEF=$(C0_DIR)/6_final.def || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Moves, from B0's final placement in every layout
# ----------------------------------------------------------------------------

check-c0-moves:
	@python3 checks/c0_changes.py --lef-dir $(C0_LEF_DIR) moves $(C0_START_DEF) $(C0_LAYOUTS)

# One B0 cell moved 1.25 um east in a first round and 2.5 um in a second, so
# that neither round moves it over 2 um from its own start
C0_MOVE_CELL = !$$done && s/^(\s*- (\S+) (?!FILLER|TAPCELL|fake|c0_)\S+ .*\+ PLACED \( )(\d+)/$$1 . ($$3 + $(1))/e and $$done = 1

check-c0-moves-bad:
	@mkdir -p $(C0_CHECKS_DIR)
	@perl -pe '$(call C0_MOVE_CELL,1250)' $(C0_START_DEF) > $(C0_CHECKS_DIR)/round_1.def
	@perl -pe '$(call C0_MOVE_CELL,2500)' $(C0_START_DEF) > $(C0_CHECKS_DIR)/round_2.def
	@$(call c0_expect_failure,c0-moves,C0_LAYOUTS="$(C0_CHECKS_DIR)/round_1.def $(C0_CHECKS_DIR)/round_2.def",moved over 2 um from B0)

# ----------------------------------------------------------------------------
# Budget, over the functional step and the rounds together
# ----------------------------------------------------------------------------

check-c0-budget:
	@python3 checks/c0_changes.py --lef-dir $(C0_LEF_DIR) budget $(C0_START_DEF) $(C0_LAYOUTS)

# A functional step that removes 1.6% of B0's cells, and a round that resizes
# another 1.6%: each within 3% of its own start, 3.2% of B0 together
check-c0-budget-bad:
	@mkdir -p $(C0_CHECKS_DIR)
	@perl -ne 'if (/^\s*- \S+ (?!FILLER|TAPCELL|fake)\S+ / && $$n++ % 61 == 7) { next } print' \
	  $(C0_START_DEF) > $(C0_CHECKS_DIR)/functional.def
	@perl -pe 's/( (?!FILLER|TAPCELL|fake)\S+_ASAP7_75t_L )/$$n++ % 45 == 30 ? ($$1 =~ s|x1_|x2_|r) : $$1/e' \
	  $(C0_CHECKS_DIR)/functional.def > $(C0_CHECKS_DIR)/round_1.def
	@python3 checks/c0_changes.py --lef-dir $(C0_LEF_DIR) budget $(C0_START_DEF) $(C0_CHECKS_DIR)/functional.def \
	  | sed 's/^/functional step alone: /'
	@python3 checks/c0_changes.py --lef-dir $(C0_LEF_DIR) budget $(C0_CHECKS_DIR)/functional.def $(C0_CHECKS_DIR)/round_1.def \
	  | sed 's/^/round alone: /'
	@$(call c0_expect_failure,c0-budget,C0_LAYOUTS="$(C0_CHECKS_DIR)/functional.def $(C0_CHECKS_DIR)/round_1.def",over 3 % of instances)

# ----------------------------------------------------------------------------
# Scan shift and four-state outputs on C0's netlists
# ----------------------------------------------------------------------------

# The chains shift through every flop, and hold the same flops in the same
# order and parity as in B0.
check-c0-scan:
	@$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(C0_DIR)/6_final.v SCAN_DIR=$(C0_CHECKS_DIR)/scan \
	  > $(C0_CHECKS_DIR)/scan.log 2>&1; status=$$?; grep -m1 -E '^(PASS|FAIL) scan ' $(C0_CHECKS_DIR)/scan.log; \
	[ $$status = 0 ] || exit 1
	@python3 checks/scan_compare.py $(B0_DIR)/6_final.v $(C0_DIR)/6_final.v

# The scan inputs of the 100th and the 9000th scan flop swapped
check-c0-scan-bad:
	@mkdir -p $(C0_CHECKS_DIR)
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  found = [m for m in re.finditer(r"\n\s*SDFH\S+ [^;]*?\.SI\(([^)]*)\)", text)]; \
	  first, second = found[99], found[8999]; \
	  spans = sorted([(first.start(1), first.end(1), second.group(1)), (second.start(1), second.end(1), first.group(1))]); \
	  text = text[:spans[0][0]] + spans[0][2] + text[spans[0][1]:spans[1][0]] + spans[1][2] + text[spans[1][1]:]; \
	  open(sys.argv[2], "w").write(text)' $(C0_DIR)/6_final.v $(C0_CHECKS_DIR)/swapped.v
	@python3 checks/scan_compare.py $(B0_DIR)/6_final.v $(C0_CHECKS_DIR)/swapped.v > $(C0_CHECKS_DIR)/c0-scan-bad.log 2>&1; \
	line=$$(grep -m1 '^FAIL c0-scan' $(C0_CHECKS_DIR)/c0-scan-bad.log); \
	if [ -n "$$line" ]; then echo "PASS c0-scan-bad fails as it must: $$line"; \
	else echo "FAIL c0-scan-bad - swapped scan inputs not found, see $(C0_CHECKS_DIR)/c0-scan-bad.log"; exit 1; fi

check-c0-xreset:
	@$(MAKE) --no-print-directory check-xreset RTL_FILES="$(C0_RTL_FILES)" XRESET_DIR=$(C0_CHECKS_DIR)/xreset \
	  XRESET_NETLISTS="$(C0_DIR)/synth.v $(C0_DIR)/6_final.v"
