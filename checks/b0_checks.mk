# ============================================================================
# b0_checks.mk : own checks of the B0 layout against A0
# ============================================================================

B0_CHECKS_DIR ?= $(B0_DIR)/checks
B0_START_DEF  ?= $(A0_DIR)/6_final.def
B0_FINAL_DEF  ?= $(B0_DIR)/6_final.def
B0_LEF_DIR    := $(FLOW_HOME)/platforms/asap7/lef

.PHONY: b0-checks check-b0-moves check-b0-moves-bad check-b0-budget check-b0-budget-bad

# $(call b0_expect_failure,NAME,MAKE_ARGUMENTS,REASON): passes only when
# check-NAME fails, and for the given reason
b0_expect_failure = $(MAKE) --no-print-directory check-$(1) $(2) > $(B0_CHECKS_DIR)/$(1)-bad.log 2>&1; \
  line=$$(grep -m1 '^FAIL $(1) ' $(B0_CHECKS_DIR)/$(1)-bad.log); \
  if echo "$$line" | grep -q -- '$(3)'; then echo "PASS $(1)-bad fails as it must: $$line"; \
  else echo "FAIL $(1)-bad - no failure for '$(3)', see $(B0_CHECKS_DIR)/$(1)-bad.log"; exit 1; fi

# The B0 checks, then the A0 checks of the specification's hold buffer area
# and SLVT share on the B0 layout
b0-checks:
	@status=0; \
	for check in b0-moves b0-moves-bad b0-budget b0-budget-bad; do \
	  $(MAKE) --no-print-directory check-$$check || status=1; \
	done; \
	$(MAKE) --no-print-directory check-hold-buffers HOLD_DEF=$(B0_FINAL_DEF) || status=1; \
	$(MAKE) --no-print-directory check-vt LAYOUT_DEF=$(B0_FINAL_DEF) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Moves
# ----------------------------------------------------------------------------

check-b0-moves:
	@python3 checks/b0_changes.py --lef-dir $(B0_LEF_DIR) moves $(B0_START_DEF) $(B0_FINAL_DEF)

# One standard cell moved 3 um east, and one macro moved one grid step
MOVE_CELL  := !$$done && s/^(\s*- \S+ (?!FILLER|TAPCELL|fake)\S+ .*\+ PLACED \( )(\d+)/$$1 . ($$2 + 3000)/e and $$done = 1
MOVE_MACRO := !$$done && s/^(\s*- \S+ fake\S+ .*\+ (?:PLACED|FIXED) \( )(\d+)/$$1 . ($$2 + 432)/e and $$done = 1

check-b0-moves-bad:
	@mkdir -p $(B0_CHECKS_DIR)
	@perl -pe '$(MOVE_CELL)' $(B0_FINAL_DEF) > $(B0_CHECKS_DIR)/moved-cell.def
	@perl -pe '$(MOVE_MACRO)' $(B0_FINAL_DEF) > $(B0_CHECKS_DIR)/moved-macro.def
	@$(call b0_expect_failure,b0-moves,B0_FINAL_DEF=$(B0_CHECKS_DIR)/moved-cell.def,moved over 2 um)
	@$(call b0_expect_failure,b0-moves,B0_FINAL_DEF=$(B0_CHECKS_DIR)/moved-macro.def,macro .* moved)

# ----------------------------------------------------------------------------
# Budget
# ----------------------------------------------------------------------------

check-b0-budget:
	@python3 checks/b0_changes.py --lef-dir $(B0_LEF_DIR) budget $(B0_START_DEF) $(B0_FINAL_DEF)

# Every INVx1 of the layout turned INVx2, about a fifth of the cells
check-b0-budget-bad:
	@mkdir -p $(B0_CHECKS_DIR)
	@sed 's/ INVx1_ASAP7_75t_L / INVx2_ASAP7_75t_L /' $(B0_FINAL_DEF) > $(B0_CHECKS_DIR)/resized.def
	@$(call b0_expect_failure,b0-budget,B0_FINAL_DEF=$(B0_CHECKS_DIR)/resized.def,over 3 % of instances)
