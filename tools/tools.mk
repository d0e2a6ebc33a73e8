# ============================================================================
# tools.mk : commands of synthesis, layout and equivalence tools
# ============================================================================

SYNTHESIS_TOOL   ?= gatesyn
LAYOUT_TOOL      ?= laypnr
EQUIVALENCE_TOOL ?= eqcheck
SIMULATION_TOOL  ?= poppy
THREADS          ?= 8
LAYOUT_HOOKS     ?= tools/layout_hooks.tcl

# $(call synthesize,OUT_DIR,TRACKER_DEPTH,FILE_LIST,SDC,LOG)
synthesize = $(SYNTHESIS_TOOL) tools/synth.tcl $(1) $(2) $(3) $(4) > $(5) 2>&1 \
             || { tail -30 $(5); exit 1; }

# $(call layout,SCRIPT,LOG)
layout = LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(THREADS) $(1) > $(2) 2>&1 \
         || { tail -40 $(2); exit 1; }

# $(call prove_equal,WORK_DIR,NETLIST,TRACKER_DEPTH,FILE_LIST,STAGES_DIR,LOG)
prove_equal = tools/equivalence.sh $(1) $(2) $(3) $(4) $(THREADS) $(5) > $(6) 2>&1 \
              || { tail -40 $(6); exit 1; }

TOOL_VERSIONS = $(SYNTHESIS_TOOL) --version; $(LAYOUT_TOOL) -version; $(EQUIVALENCE_TOOL) --version

# Passes only when the proof of a changed netlist ends with a difference found
# (exit 1), not with no answer.
# $(call refute_equal,WORK_DIR,NETLIST,TRACKER_DEPTH,FILE_LIST,STAGES_DIR,LOG)
refute_equal = tools/equivalence.sh $(1) $(2) $(3) $(4) $(THREADS) $(5) > $(6) 2>&1; status=$$?; \
               grep -m1 'Verdict: NOT-EQUIVALENT' $(6); \
               [ $$status = 1 ] || { echo "the proof of a changed netlist ended with exit $$status, see $(6)"; exit 1; }
