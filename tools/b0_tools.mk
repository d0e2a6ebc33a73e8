# ============================================================================
# b0_tools.mk : equivalence tool commands of the B0 revision
# ============================================================================

# $(call prove_b0_equal,WORK_DIR,A0_NETLIST,B0_NETLIST,LOG)
prove_b0_equal = tools/equivalence_b0.sh $(1) $(2) $(3) $(THREADS) > $(4) 2>&1 \
                 || { tail -40 $(4); exit 1; }; tail -5 $(4)

# Passes only when the proof ends with a difference found (exit 1), not with
# no answer. $(call refute_b0_equal,WORK_DIR,A0_NETLIST,B0_NETLIST,LOG)
refute_b0_equal = tools/equivalence_b0.sh $(1) $(2) $(3) $(THREADS) > $(4) 2>&1; status=$$?; \
                  grep -m1 'Verdict: NOT-EQUIVALENT' $(4); \
                  [ $$status = 1 ] || { echo "the proof of a changed netlist ended with exit $$status, see $(4)"; exit 1; }
