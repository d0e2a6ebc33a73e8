# ============================================================================
# e1_tools.mk : equivalence tool commands of the E1 revision
# ============================================================================

# E1 against E0 uses the C0 script, which pairs the registers of two
# netlists by name and lists every point at which they differ. Every point
# must lie behind the gate list.
# $(call prove_e1_points,WORK_DIR,E0_NETLIST,E1_NETLIST,CHANGES,LOG)
prove_e1_points = tools/equivalence_c0.sh $(1) $(2) $(3) $(THREADS) > $(5) 2>&1 \
                  || { tail -20 $(5); exit 1; }; tail -2 $(5); \
                  python3 eco/c0_points.py $(3) $(4) $(1)/points.txt --out $(1)/expected.txt

# Passes only when the proof names a point that the gate list does not
# explain. $(call refute_e1_points,WORK_DIR,E0_NETLIST,E1_NETLIST,CHANGES,LOG)
refute_e1_points = tools/equivalence_c0.sh $(1) $(2) $(3) $(THREADS) > $(5) 2>&1 \
                   || { tail -20 $(5); exit 1; }; tail -2 $(5); \
                   ! python3 eco/c0_points.py $(3) $(4) $(1)/points.txt --out $(1)/expected.txt \
                     > $(1)/points.log 2>&1 || { cat $(1)/points.log; echo "the changed gate was not found"; exit 1; }; \
                   grep -m3 'not behind' $(1)/points.log; echo "the proof shows the changed gate, as it must"
