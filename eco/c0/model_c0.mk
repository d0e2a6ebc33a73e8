# ============================================================================
# model_c0.mk : C0 protocol models, prefetch disable and idle
# ============================================================================

C0_MODEL_DIR   ?= build/c0/model
C0_MODEL_PATCH := eco/c0/model.patch
C0_MODEL_FAULT := tests/cases/c0_model_bad.patch

# The settled runs, and two runs with two invalidations or prefetches, which
# reach a stale prefetch entry. Those two are cut to fit the time limit.
C0_MODEL_RUNS  := messages pipeline pipeline:UNKEPT=2 \
                  messages:REQUESTS=3,SPONTANEOUS=2 pipeline:REQUESTS=1,SPONTANEOUS=2
C0_STALE_COVER := stale prefetch entry open while the enable is 0

# Each fault of the test patch and the invariant that must report it
C0_FAULT_RUNS  := messages pipeline messages:TEST_FAULT=2 pipeline:TEST_FAULT=2 \
                  messages:TEST_FAULT=3 pipeline:TEST_FAULT=3

.PHONY: c0-model c0-model-bad

# ----------------------------------------------------------------------------
# C0 runs
# ----------------------------------------------------------------------------

c0-model:
	@command -v rumur > /dev/null || apt-get install -y rumur
	rm -rf $(C0_MODEL_DIR)/model $(C0_MODEL_DIR)/run
	mkdir -p $(C0_MODEL_DIR)
	cp -r model $(C0_MODEL_DIR)/model
	patch -s -p1 -d $(C0_MODEL_DIR) < $(C0_MODEL_PATCH)

	@$(MAKE) --no-print-directory -C $(C0_MODEL_DIR) -f model/model.mk model \
	  MODEL_DIR=run SETTLED_RUNS="$(C0_MODEL_RUNS)"

	@status=0; \
	for run in $(C0_MODEL_RUNS); do \
	  case $$run in *SPONTANEOUS=2*) ;; *) continue ;; esac; \
	  log=$(C0_MODEL_DIR)/run/$$(echo $$run | tr ':,=' '---').log; \
	  if ! grep -q 'cover "$(C0_STALE_COVER)" hit' $$log; then \
	    echo "$$run: $(C0_STALE_COVER), not reached"; \
	    status=1; \
	  fi; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Test faults: each must end on its own invariant
# ----------------------------------------------------------------------------

c0-model-bad:
	@command -v rumur > /dev/null || apt-get install -y rumur
	rm -rf $(C0_MODEL_DIR)/bad
	mkdir -p $(C0_MODEL_DIR)/bad
	cp -r model $(C0_MODEL_DIR)/bad/model
	patch -s -p1 -d $(C0_MODEL_DIR)/bad < $(C0_MODEL_PATCH)
	patch -s -p1 -d $(C0_MODEL_DIR)/bad < $(C0_MODEL_FAULT)

	@$(MAKE) --no-print-directory -C $(C0_MODEL_DIR)/bad -f model/model.mk model-plans \
	  MODEL_DIR=run PLAN_RUNS="$(C0_FAULT_RUNS)"

	@status=0; \
	for run in $(C0_FAULT_RUNS); do \
	  case $$run in \
	    *TEST_FAULT=2) invariant="prefetch: the count equals the open prefetch entries" ;; \
	    *TEST_FAULT=3) invariant="prefetch: idle only when no prefetch entry is open" ;; \
	    *)             invariant="prefetch: no entry allocated while the enable is 0" ;; \
	  esac; \
	  log=$(C0_MODEL_DIR)/bad/run/$$(echo $$run | tr ':,=' '---').log; \
	  if grep -q "^	invariant \"$$invariant\" failed" $$log; then \
	    printf '%-24s caught by "%s"\n' $$run "$$invariant"; \
	  else \
	    printf '%-24s NOT CAUGHT by "%s"\n' $$run "$$invariant"; \
	    status=1; \
	  fi; \
	done; exit $$status
