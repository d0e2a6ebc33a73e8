# ============================================================================
# b0_tools.mk : equivalence tool command of the B0 revision
# ============================================================================

# $(call prove_b0_equal,WORK_DIR,A0_NETLIST,B0_NETLIST,LOG)
prove_b0_equal = tools/equivalence_b0.sh $(1) $(2) $(3) $(THREADS) > $(4) 2>&1 \
                 || { tail -40 $(4); exit 1; }; tail -5 $(4)
