# ============================================================================
# c0_tools.mk : equivalence tool commands of the C0 revision
# ============================================================================

# The proof of C0 against B0 must end with an answer, and every point at which
# they differ must lie behind the change list.
# $(call prove_c0_points,WORK_DIR,B0_NETLIST,C0_NETLIST,LOG)
prove_c0_points = tools/equivalence_c0.sh $(1) $(2) $(3) $(THREADS) > $(4) 2>&1 \
                  || { tail -20 $(4); exit 1; }; tail -2 $(4); \
                  python3 eco/c0_points.py $(3) $(C0_DIR)/changes.tsv $(1)/points.txt --out $(1)/expected.txt

# Passes only when the proof names a point that the change list does not
# explain. $(call refute_c0_points,WORK_DIR,B0_NETLIST,C0_NETLIST,LOG)
refute_c0_points = tools/equivalence_c0.sh $(1) $(2) $(3) $(THREADS) > $(4) 2>&1 \
                   || { tail -20 $(4); exit 1; }; tail -2 $(4); \
                   ! python3 eco/c0_points.py $(3) $(C0_DIR)/changes.tsv $(1)/points.txt --out $(1)/expected.txt \
                     > $(1)/points.log 2>&1 || { cat $(1)/points.log; echo "the changed gate was not found"; exit 1; }; \
                   grep -m3 'not behind' $(1)/points.log; echo "the proof shows the changed gate, as it must"
