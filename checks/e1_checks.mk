# ============================================================================
# e1_checks.mk : own checks of the E1 metal change against E0
# ============================================================================

E1_BASE_DIR    ?= build/e0
E1_DIR         ?= build/e1
E1_CHECKS_DIR  ?= build/e1-checks
E1_GATE_LIST   ?= $(E1_DIR)/gate_list.tsv
E1_SPARE_NAMES ?= ^spare_
E1_DEF         ?= $(E1_DIR)/6_final.def
E1_NETLIST     ?= $(E1_DIR)/6_final.v
E1_GDS         ?= $(E1_DIR)/6_final.gds
E1_LAYER_MAP   ?= $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
E1_CHECKS      := spares-used clock-wiring masks

.PHONY: e1-checks $(addprefix check-e1-,$(E1_CHECKS)) $(addsuffix -bad,$(addprefix check-e1-,$(E1_CHECKS)))

# $(call e1_expect_failure,NAME,MAKE_ARGUMENTS,REASON,LOG): passes only
# when check-NAME fails, and for the given reason
e1_expect_failure = $(MAKE) --no-print-directory check-$(1) $(2) > $(E1_CHECKS_DIR)/$(4).log 2>&1; \
  line=$$(grep -m1 '^FAIL $(1) ' $(E1_CHECKS_DIR)/$(4).log); \
  if echo "$$line" | grep -q -- '$(3)'; then echo "PASS $(4) fails as it must: $$line"; \
  else echo "FAIL $(4) - no failure for '$(3)', see $(E1_CHECKS_DIR)/$(4).log"; exit 1; fi

# Each check of E1 against E0, then the same check on its bad input. The bad
# inputs are copies of E0 with one fault, checked against E0.
e1-checks:
	@mkdir -p $(E1_CHECKS_DIR); status=0; \
	for check in $(E1_CHECKS); do \
	  $(MAKE) --no-print-directory check-e1-$$check || status=1; \
	  $(MAKE) --no-print-directory check-e1-$$check-bad || status=1; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Spares used, and every other connection as the gate list gives it
# ----------------------------------------------------------------------------

check-e1-spares-used:
	@mkdir -p $(E1_CHECKS_DIR)
	@set -o pipefail; python3 checks/spares_used.py --lef-dir $(KIT_LEF) --spares '$(E1_SPARE_NAMES)' \
	  --gate-list $(E1_GATE_LIST) --table $(E1_CHECKS_DIR)/spares_used.tsv --name e1-spares-used \
	  $(E1_BASE_DIR)/6_final.def $(E1_BASE_DIR)/6_final.v $(E1_DEF) $(E1_NETLIST) | grep -E '^(PASS|FAIL) '

# One standard cell moved one site east, and one flop's scan input moved to
# a port net that no gate list row names
E1_USED_BAD       = $(E1_CHECKS_DIR)/spares-used-bad
E1_MOVED_FILES    = E1_DEF=$(E1_USED_BAD)/moved.def E1_NETLIST=$(E1_BASE_DIR)/6_final.v E1_GATE_LIST=$(E1_USED_BAD)/gate_list.tsv
E1_REWIRED_FILES  = E1_DEF=$(E1_BASE_DIR)/6_final.def E1_NETLIST=$(E1_USED_BAD)/rewired.v E1_GATE_LIST=$(E1_USED_BAD)/gate_list.tsv
E1_REWIRED_REASON = pins changed outside the gate list: 1, the first .* SI from .* to core_rst_n

check-e1-spares-used-bad:
	@mkdir -p $(E1_USED_BAD)
	@: > $(E1_USED_BAD)/gate_list.tsv
	@perl -pe 's/^(\s*- (?!spare_)\S+ (?!FILLER|TAPCELL|fake)\S+ \+ PLACED \( )(\d+)/$$1 . ($$2 + 54)/e and $$done = 1 unless $$done' \
	  $(E1_BASE_DIR)/6_final.def > $(E1_USED_BAD)/moved.def
	@perl -pe '$$flops++ if /^\s*SDFH/; s/\.SI\([^)]*\)/.SI(core_rst_n)/ and $$done = 1 if $$flops == 5000 && !$$done' \
	  $(E1_BASE_DIR)/6_final.v > $(E1_USED_BAD)/rewired.v
	@$(call e1_expect_failure,e1-spares-used,$(E1_MOVED_FILES),instances moved: 1,e1-spares-used-moved-bad)
	@$(call e1_expect_failure,e1-spares-used,$(E1_REWIRED_FILES),$(E1_REWIRED_REASON),e1-spares-used-rewired-bad)

# ----------------------------------------------------------------------------
# Clock wiring
# ----------------------------------------------------------------------------

check-e1-clock-wiring:
	@python3 checks/clock_wiring.py --lef-dir $(KIT_LEF) --spares '$(E1_SPARE_NAMES)' --name e1-clock-wiring \
	  $(E1_BASE_DIR)/6_final.def $(E1_DEF)

# The first straight vertical wire of a clock net moved one M3 pitch east
E1_CLOCK_MOVE = if (/^\s*- /) { $$clock = 0 } $$clock = 1 if /\+ USE CLOCK/; \
  s/^(\s*NEW M\d+ \( )(\d+)( \d+ \) \( \* \d+ \))/$$1 . ($$2 + 72) . $$3/e and $$done = 1 if $$clock && !$$done

check-e1-clock-wiring-bad:
	@mkdir -p $(E1_CHECKS_DIR)
	@perl -pe '$(E1_CLOCK_MOVE)' \
	  $(E1_BASE_DIR)/6_final.def > $(E1_CHECKS_DIR)/clock-moved.def
	@$(call e1_expect_failure,e1-clock-wiring,E1_DEF=$(E1_CHECKS_DIR)/clock-moved.def,base wiring missing or moved: 1,e1-clock-wiring-bad)

# ----------------------------------------------------------------------------
# Masks
# ----------------------------------------------------------------------------

check-e1-masks:
	@mkdir -p $(E1_CHECKS_DIR)
	@set -o pipefail; $(PYTHON_EXE) checks/mask_list.py --layer-map $(E1_LAYER_MAP) --table $(E1_CHECKS_DIR)/masks.tsv \
	  --name e1-masks $(E1_BASE_DIR)/6_final.gds $(E1_GDS) | grep -E '^(PASS|FAIL) '

# One 1 x 1 um gate shape added in the middle of the die
E1_MASKS_REASON = base or power layers differ: base layer Gate 7/0 (1 shapes

check-e1-masks-bad:
	@mkdir -p $(E1_CHECKS_DIR)
	@$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  top = layout.cell("sneffels_odp"); box = top.bbox().center(); \
	  top.shapes(layout.layer(7, 0)).insert(db.DBox(0, 0, 1, 1).moved(box.x * layout.dbu, box.y * layout.dbu)); \
	  layout.write(sys.argv[2])' $(E1_BASE_DIR)/6_final.gds $(E1_CHECKS_DIR)/gate-added.gds
	@$(call e1_expect_failure,e1-masks,E1_GDS=$(E1_CHECKS_DIR)/gate-added.gds,$(E1_MASKS_REASON),e1-masks-bad)

# ----------------------------------------------------------------------------
# D0's checks on E1
# ----------------------------------------------------------------------------

# Scan shift through the 16 chains with the used spare flops as members, the
# four-state reset on E1's RTL and netlists, pins, SRAM clock lead, hold
# buffers and Vt share. The scan members are held to E0's, spare flops
# aside, and the shift check flushes every chain, the new members and their
# inversion included.
E1_D0_CHECKS := scan xreset pin-order pins sram-clock hold-buffers vt
E1_AS_D0 = D0_DIR=$(E1_DIR) D0_CHECKS_DIR=$(E1_CHECKS_DIR)/d0 D0_SCAN_REFERENCE=$(E1_BASE_DIR)/6_final.v \
           D0_SYNTH_NETLIST=$(E1_DIR)/synth.v C0_RTL_FILES="$(E1_RTL_FILES)" \
           SPARE_CELLS='$(E1_SPARE_NAMES)' SPARE_DEF=$(E1_DIR)/6_final.def

.PHONY: e1-d0-checks

e1-d0-checks:
	@mkdir -p $(E1_CHECKS_DIR)/d0; status=0; \
	for check in $(E1_D0_CHECKS); do \
	  $(MAKE) --no-print-directory check-d0-$$check $(E1_AS_D0) || status=1; \
	  $(MAKE) --no-print-directory check-d0-$$check-bad $(E1_AS_D0) || status=1; \
	done; exit $$status
