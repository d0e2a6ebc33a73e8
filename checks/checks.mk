# ============================================================================
# checks.mk : the project's own checks beside sign-off
# ============================================================================

include tools/checks_sim.mk

CHECKS_DIR  := build/checks
CHECK_FLOW  ?= build/flow
KIT_DIR     := $(FLOW_HOME)/platforms/asap7
KIT_LEF     := $(KIT_DIR)/lef
KIT_MODELS  := $(KIT_DIR)/verilog/stdcell
CHECKS      := scan xreset vt hold-buffers utilization

# The first of the named layout files that exists, else the first name
latest = $(firstword $(wildcard $(addprefix $(CHECK_FLOW)/,$(1))) $(CHECK_FLOW)/$(firstword $(1)))

.PHONY: checks checks-bad $(addprefix check-,$(CHECKS)) $(addsuffix -bad,$(addprefix check-,$(CHECKS)))

checks:
	@status=0; for check in $(CHECKS); do \
	  $(MAKE) --no-print-directory check-$$check || status=1; \
	done; exit $$status

checks-bad:
	@status=0; for check in $(CHECKS); do \
	  $(MAKE) --no-print-directory check-$$check-bad || status=1; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

# $(call verdict,NAME,LOG): sets line to the bench's own verdict and ok to 1
# for a PASS from a run that exited 0, as the last command's status shows
verdict = status=$$?; line=$$(grep -m1 -E '^(PASS|FAIL) $(1) ' $(2)); ok=0; \
  case "$$status:$$line" in \
    "0:PASS $(1) "*) ok=1 ;; \
    *":PASS $(1) "*) line="FAIL $(1) - exit status $$status" ;; \
    *":") line="FAIL $(1) - no verdict" ;; \
  esac

# $(call expect_failure,NAME,MAKE_ARGUMENTS,REASON): passes only when
# check-NAME fails, and for the given reason
expect_failure = $(MAKE) --no-print-directory check-$(1) $(2) > $(CHECKS_DIR)/$(1)-bad.log 2>&1; \
  line=$$(grep -m1 '^FAIL $(1) ' $(CHECKS_DIR)/$(1)-bad.log); \
  if echo "$$line" | grep -q -- '$(3)'; then echo "PASS $(1)-bad fails as it must: $$line"; \
  else echo "FAIL $(1)-bad - no failure for '$(3)', see $(CHECKS_DIR)/$(1)-bad.log"; exit 1; fi

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

SCAN_NETLIST ?= $(call latest,6_final.v 5_2_place.v)
SCAN_DIR     ?= $(CHECKS_DIR)/scan

check-scan:
	@mkdir -p $(SCAN_DIR)
	@python3 checks/scan_chains.py $(SCAN_NETLIST) --models $(KIT_MODELS)/*.v macros/*.sv \
	  --cone $(SCAN_DIR)/cone.v --header $(SCAN_DIR)/chains.svh > $(SCAN_DIR)/chains.rpt \
	  || { tail -1 $(SCAN_DIR)/chains.rpt; exit 1; }
	@iverilog -g2012 -gno-specify -s scan_tb -I $(SCAN_DIR) -o $(SCAN_DIR)/scan.vvp $(SCAN_DIR)/cone.v \
	  $(filter-out %_SEQ_RVT_TT_220101.v,$(wildcard $(KIT_MODELS)/asap7sc7p5t_*.v)) checks/scan_cells.sv checks/scan_tb.sv \
	  > $(SCAN_DIR)/build.log 2>&1 || { echo "FAIL scan - build failed, see $(SCAN_DIR)/build.log"; exit 1; }
	@vvp -n $(SCAN_DIR)/scan.vvp > $(SCAN_DIR)/run.log 2>&1; $(call verdict,scan,$(SCAN_DIR)/run.log); \
	  echo "$$line, $(SCAN_NETLIST)"; [ $$ok = 1 ]

# One scan flop deep in the netlist loses scan_en on its SE pin.
check-scan-bad:
	@mkdir -p $(CHECKS_DIR)/scan-bad
	@perl -pe '$$flops++ if /^\s*SDFH/; $$done = s/\.SE\([^)]*\)/.SE(1\x27b0)/ if $$flops == 5000 && !$$done' \
	  $(SCAN_NETLIST) > $(CHECKS_DIR)/scan-bad/netlist.v
	@$(call expect_failure,scan,SCAN_NETLIST=$(CHECKS_DIR)/scan-bad/netlist.v SCAN_DIR=$(CHECKS_DIR)/scan-bad,shift wrongly)

# ----------------------------------------------------------------------------
# Four-state outputs after each reset
# ----------------------------------------------------------------------------

XRESET_DIR     ?= $(CHECKS_DIR)/xreset
XRESET_SEEDS   ?= 1 2 3
XRESET_DEFINES ?=
XRESET_MODELS  := macros/fakeram_256x128.sv macros/fakeregfile_128x64.sv macros/fakeregfile_64x64.sv \
                  tb/cells/ICGx1_ASAP7_75t_L.sv

check-xreset:
	@mkdir -p $(XRESET_DIR)
	@printf '%s\n' $(RTL_FILES) $(XRESET_MODELS) checks/xreset_tb.sv > $(XRESET_DIR)/rtl.f
	@for seed in $(XRESET_SEEDS); do \
	  $(call four_state_run,$(XRESET_DIR)/rtl.f,xreset_tb,$$seed,$(XRESET_DEFINES),$(XRESET_DIR)/rtl_$$seed.log); \
	  $(call verdict,xreset,$(XRESET_DIR)/rtl_$$seed.log); \
	  [ $$ok = 1 ] || { echo "$$line, RTL seed $$seed, see $(XRESET_DIR)/rtl_$$seed.log"; exit 1; }; \
	done; echo "$$line, RTL seeds $(XRESET_SEEDS)"

# Without the core reset at power-up, the core's outputs start unknown.
check-xreset-bad:
	@mkdir -p $(CHECKS_DIR)
	@$(call expect_failure,xreset,XRESET_DIR=$(CHECKS_DIR)/xreset-bad XRESET_SEEDS=1 \
	  XRESET_DEFINES=+define+XRESET_NO_CORE_RESET,unknown control output)

# ----------------------------------------------------------------------------
# Vt mix, hold buffers and outline
# ----------------------------------------------------------------------------

LAYOUT_DEF    ?= $(call latest,6_final.def 6_3_route.def 6_1_cts.def 5_2_place.def)
HOLD_DEF      ?= $(call latest,6_final.def 6_3_route.def 6_1_cts.def)
FLOORPLAN_DEF ?= $(CHECK_FLOW)/2_floorplan.def

check-vt:
	@python3 checks/layout_targets.py --lef-dir $(KIT_LEF) vt $(LAYOUT_DEF)

# Every LVT cell turned SLVT
check-vt-bad:
	@mkdir -p $(CHECKS_DIR)
	@sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $(LAYOUT_DEF) > $(CHECKS_DIR)/vt-bad.def
	@$(call expect_failure,vt,LAYOUT_DEF=$(CHECKS_DIR)/vt-bad.def,over 28)

check-hold-buffers:
	@python3 checks/layout_targets.py --lef-dir $(KIT_LEF) hold-buffers $(HOLD_DEF)

# Every cell of the units named as the hold repair names its buffers
check-hold-buffers-bad:
	@mkdir -p $(CHECKS_DIR)
	@perl -pe 's/^(\s+- )u_\S+/$$1 . "hold" . ++$$n/e' $(HOLD_DEF) > $(CHECKS_DIR)/hold-buffers-bad.def
	@$(call expect_failure,hold-buffers,HOLD_DEF=$(CHECKS_DIR)/hold-buffers-bad.def,not under 10)

check-utilization:
	@python3 checks/layout_targets.py --lef-dir $(KIT_LEF) utilization $(FLOORPLAN_DEF)

# The rows of the upper half of the core taken away
check-utilization-bad:
	@mkdir -p $(CHECKS_DIR)
	@awk '$$1 == "ROW" && $$5 > 90000 { next } { print }' $(FLOORPLAN_DEF) > $(CHECKS_DIR)/utilization-bad.def
	@$(call expect_failure,utilization,FLOORPLAN_DEF=$(CHECKS_DIR)/utilization-bad.def,utilization not 48)
