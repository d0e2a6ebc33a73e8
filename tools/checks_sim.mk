# ============================================================================
# checks_sim.mk : four-state simulator runs of the own checks
# ============================================================================

FOUR_STATE_SIM   ?= poppy
FOUR_STATE_FLAGS := --threads 4 --build-threads 4

# $(call four_state_run,FILE_LIST,TOP,SEED,EXTRA_ARGUMENTS,LOG)
# Exits non-zero on $error or a failed assertion.
four_state_run = $(FOUR_STATE_SIM) sim -f $(1) --top $(2) --seed $(3) $(4) $(FOUR_STATE_FLAGS) \
                 --cache $(dir $(1))cache > $(5) 2>&1

# Netlists run with the kit's cell models, without their timing checks.
FOUR_STATE_NETLIST := -nospecify
