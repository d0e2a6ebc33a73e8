# ============================================================================
# checks.mk : the project's own checks beside sign-off
# ============================================================================

include tools/checks_sim.mk

CHECKS_DIR  := build/checks
CHECK_FLOW  ?= build/flow
KIT_DIR     := $(FLOW_HOME)/platforms/asap7
KIT_LEF     := $(KIT_DIR)/lef
KIT_MODELS  := $(KIT_DIR)/verilog/stdcell
CHECKS      := scan xreset vt hold-buffers utilization pin-order sram-clock

# Spare cells, by a pattern of their instance names, are left out of the scan
# count, the Vt share and the hold buffer area, and shown apart in the
# utilization, whose floorplan layout has none yet (SPARE_DEF holds them).
SPARE_CELLS ?=
SPARE_DEF   ?=
spare_option = $(if $(SPARE_CELLS),--spares '$(SPARE_CELLS)')

# The first of the named layout files that exists, else the first name
latest = $(firstword $(wildcard $(addprefix $(CHECK_FLOW)/,$(1))) $(CHECK_FLOW)/$(firstword $(1)))

.PHONY: checks checks-bad $(addprefix check-,$(CHECKS)) $(addsuffix -bad,$(addprefix check-,$(CHECKS)))

# One line for each check; a check that ends without its own line fails.
checks checks-bad:
	@mkdir -p $(CHECKS_DIR); status=0; \
	for check in $(addsuffix $(if $(filter checks-bad,$@),-bad),$(CHECKS)); do \
	  log=$(CHECKS_DIR)/$$check.out; \
	  if $(MAKE) --no-print-directory check-$$check > $$log 2>&1; then code=0; else code=1; fi; \
	  line=$$(grep -m1 -E "^(PASS|FAIL) $$check " $$log); \
	  case "$$code:$$line" in \
	    "0:PASS "*) echo "$$line" ;; \
	    *":FAIL "*) echo "$$line"; status=1 ;; \
	    *) echo "FAIL $$check - exit status $$code without a verdict, see $$log"; status=1 ;; \
	  esac; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

# $(call verdict,NAME,LOG): sets line to the bench's own verdict and ok to 1
# for a PASS from a run that exited 0, as the last command's status shows
verdict = status=$$?; line=$$(grep -m1 -E '^(PASS|FAIL) $(1) ' $(2)); ok=0; \
  case "$$status:$$line" in \
    "0:PASS $(1) "*) ok=1 ;; \
    *":PASS $(1) "*) line="FAIL $(1) - exit status $$status, see $(2)" ;; \
    *":") line="FAIL $(1) - no verdict, see $(2)" ;; \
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
	@python3 checks/scan_chains.py $(SCAN_NETLIST) $(spare_option) --models $(KIT_MODELS)/*.v macros/*.sv \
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

XRESET_DIR      ?= $(CHECKS_DIR)/xreset
XRESET_SEEDS    ?= 1 2 3
XRESET_DEFINES  ?=
XRESET_NETLISTS ?= $(CHECK_FLOW)/synth.v $(SCAN_NETLIST)
MACRO_MODELS    := macros/fakeram_256x128.sv macros/fakeregfile_128x64.sv macros/fakeregfile_64x64.sv
CELL_MODELS     := $(wildcard $(KIT_MODELS)/asap7sc7p5t_*.v) $(KIT_MODELS)/empty.v

# The RTL, then each netlist with the kit's RVT models renamed to its cells
check-xreset:
	@mkdir -p $(XRESET_DIR)
	@printf '%s\n' $(RTL_FILES) $(MACRO_MODELS) tb/cells/ICGx1_ASAP7_75t_L.sv checks/xreset_tb.sv > $(XRESET_DIR)/rtl.f
	@for netlist in $(XRESET_NETLISTS); do \
	  [ -f $$netlist ] || { echo "FAIL xreset - missing $$netlist"; exit 1; }; \
	  design=$(XRESET_DIR)/$$(basename $$netlist .v); \
	  sed -E 's/_ASAP7_75t_S?L\b/_ASAP7_75t_R/g' $$netlist > $$design.v; \
	  printf '%s\n' rtl/sneffels_odp_pkg.sv $$design.v $(CELL_MODELS) $(MACRO_MODELS) checks/xreset_tb.sv > $$design.f; \
	done
	@for list in $(XRESET_DIR)/rtl.f $(foreach netlist,$(XRESET_NETLISTS),$(XRESET_DIR)/$(notdir $(netlist:.v=.f))); do \
	  extra="$(XRESET_DEFINES)"; [ $$list = $(XRESET_DIR)/rtl.f ] || extra="$$extra $(FOUR_STATE_NETLIST)"; \
	  for seed in $(XRESET_SEEDS); do \
	    log=$${list%.f}_$$seed.log; \
	    $(call four_state_run,$$list,xreset_tb,$$seed,$$extra,$$log); \
	    $(call verdict,xreset,$$log); \
	    [ $$ok = 1 ] || { echo "$$line, $$(basename $${list%.f}) seed $$seed, see $$log"; exit 1; }; \
	  done; \
	done; echo "$$line, RTL $(notdir $(XRESET_NETLISTS)), seeds $(XRESET_SEEDS)"

# Without the core reset at power-up, the core's outputs start unknown.
check-xreset-bad:
	@mkdir -p $(CHECKS_DIR)
	@$(call expect_failure,xreset,XRESET_DIR=$(CHECKS_DIR)/xreset-bad XRESET_SEEDS=1 XRESET_NETLISTS= \
	  XRESET_DEFINES=+define+XRESET_NO_CORE_RESET,unknown control output)

# ----------------------------------------------------------------------------
# Vt mix, hold buffers and outline
# ----------------------------------------------------------------------------

LAYOUT_DEF    ?= $(call latest,6_final.def 6_3_route.def 6_1_cts.def 5_2_place.def)
HOLD_DEF      ?= $(call latest,6_final.def 6_3_route.def 6_1_cts.def)
FLOORPLAN_DEF ?= $(CHECK_FLOW)/2_floorplan.def

check-vt:
	@python3 checks/layout_targets.py --lef-dir $(KIT_LEF) $(spare_option) vt $(LAYOUT_DEF)

# Every LVT cell turned SLVT
check-vt-bad:
	@mkdir -p $(CHECKS_DIR)
	@sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $(LAYOUT_DEF) > $(CHECKS_DIR)/vt-bad.def
	@$(call expect_failure,vt,LAYOUT_DEF=$(CHECKS_DIR)/vt-bad.def,over 28)

check-hold-buffers:
	@python3 checks/layout_targets.py --lef-dir $(KIT_LEF) $(spare_option) hold-buffers $(HOLD_DEF)

# Every cell of the units named as the hold repair names its buffers
check-hold-buffers-bad:
	@mkdir -p $(CHECKS_DIR)
	@perl -pe 's/^(\s+- )u_\S+/$$1 . "hold" . ++$$n/e' $(HOLD_DEF) > $(CHECKS_DIR)/hold-buffers-bad.def
	@$(call expect_failure,hold-buffers,HOLD_DEF=$(CHECKS_DIR)/hold-buffers-bad.def,not under 10)

check-utilization:
	@python3 checks/layout_targets.py --lef-dir $(KIT_LEF) $(spare_option) $(if $(SPARE_DEF),--spares-def $(SPARE_DEF)) \
	  utilization $(FLOORPLAN_DEF)

# The rows of the upper half of the core taken away
check-utilization-bad:
	@mkdir -p $(CHECKS_DIR)
	@awk '$$1 == "ROW" && $$5 > 90000 { next } { print }' $(FLOORPLAN_DEF) > $(CHECKS_DIR)/utilization-bad.def
	@$(call expect_failure,utilization,FLOORPLAN_DEF=$(CHECKS_DIR)/utilization-bad.def,utilization not 48)

# ----------------------------------------------------------------------------
# Pin order and SRAM clock lead
# ----------------------------------------------------------------------------

check-pin-order:
	@python3 checks/pin_order.py $(LAYOUT_DEF)

# Two neighbouring pins of the ATS request tag trade places
check-pin-order-bad:
	@mkdir -p $(CHECKS_DIR)
	@perl -pe 's/^(\s*- )ats_req_tag\[(0|1)\] /$$1 . "ats_req_tag[" . (1 - $$2) . "] "/e' \
	  $(LAYOUT_DEF) > $(CHECKS_DIR)/pin-order-bad.def
	@$(call expect_failure,pin-order,LAYOUT_DEF=$(CHECKS_DIR)/pin-order-bad.def,holds ats_req_tag)

CLOCK_DEF     ?= $(call latest,6_final.def 6_3_route.def 6_1_cts.def)
SRAM_LEAD_DIR ?= $(CHECKS_DIR)/sram-clock

check-sram-clock:
	@mkdir -p $(SRAM_LEAD_DIR)
	@[ -f $(CLOCK_DEF) ] || { echo "FAIL sram-clock - missing $(CLOCK_DEF)"; exit 1; }
	@LEAD_DEF=$(CLOCK_DEF) LEAD_LEAST_PS=40 openroad -no_init -no_splash -exit -threads 4 \
	  checks/sram_clock_lead.tcl > $(SRAM_LEAD_DIR)/run.log 2>&1; \
	  $(call verdict,sram-clock,$(SRAM_LEAD_DIR)/run.log); echo "$$line"; [ $$ok = 1 ]

# Every SRAM clock pin moved onto the first leaf net of the flops' tree
check-sram-clock-bad:
	@mkdir -p $(CHECKS_DIR)/sram-clock-bad
	@perl -0777 -pe 'my @pins; s/ \( (\S+u_macro [rw]?clk) \)(?= \+ USE CLOCK)/push @pins, $$1; ""/ge; \
	  s/(- clknet_leaf\S+ [^;]*?\( \S+ CLK \))/$$1 . join("", map { " ( $$_ )" } @pins)/e' \
	  $(CLOCK_DEF) > $(CHECKS_DIR)/sram-clock-bad/layout.def
	@$(call expect_failure,sram-clock,CLOCK_DEF=$(CHECKS_DIR)/sram-clock-bad/layout.def \
	  SRAM_LEAD_DIR=$(CHECKS_DIR)/sram-clock-bad,under 40 ps)
