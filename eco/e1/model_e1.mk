# ============================================================================
# model_e1.mk : E1 protocol models, replay hold and release
# ============================================================================

E1_MODEL_DIR   ?= build/e1/model
E1_MODEL_PATCH := eco/c0/model.patch eco/e1/model.patch
E1_MODEL_FAULT := tests/cases/e1_model_bad.patch

# The message model at its settled size. The pipeline model at its settled
# size runs past the time limit with the hold, so it runs with 2 + 1 tracker
# entries, once with free shared PRI entries and once with all of them taken.
E1_MODEL_RUNS  := messages pipeline:UNKEPT=2 pipeline:UNKEPT=2,PRI_FULL=true

# Each fault of the test patch and the invariant that must report it
E1_FAULT_RUNS  := messages pipeline messages:TEST_FAULT=2 pipeline:TEST_FAULT=2 \
                  messages:TEST_FAULT=3 pipeline:TEST_FAULT=3 \
                  messages:TEST_FAULT=4 pipeline:TEST_FAULT=4

.PHONY: e1-model e1-model-bad

# ----------------------------------------------------------------------------
# E1 runs
# ----------------------------------------------------------------------------

# model.mk lets a run of a changed size leave covers unreached. Here every
# cover of every run must be reached.
e1-model:
	@command -v rumur > /dev/null || apt-get install -y rumur
	rm -rf $(E1_MODEL_DIR)/model $(E1_MODEL_DIR)/run
	mkdir -p $(E1_MODEL_DIR)
	cp -r model $(E1_MODEL_DIR)/model
	for patch in $(E1_MODEL_PATCH); do patch -s -p1 -d $(E1_MODEL_DIR) < $$patch || exit 1; done

	@$(MAKE) --no-print-directory -C $(E1_MODEL_DIR) -f model/model.mk model \
	  MODEL_DIR=run SETTLED_RUNS="$(E1_MODEL_RUNS)"

	@status=0; \
	for run in $(E1_MODEL_RUNS); do \
	  log=$(E1_MODEL_DIR)/run/$$(echo $$run | tr ':,=' '---').log; \
	  if grep -q "not hit$$" $$log; then \
	    grep "not hit$$" $$log | sed "s/^\t/$$run: /"; \
	    status=1; \
	  fi; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Test faults: each must end on its own invariant
# ----------------------------------------------------------------------------

e1-model-bad:
	@command -v rumur > /dev/null || apt-get install -y rumur
	rm -rf $(E1_MODEL_DIR)/bad
	mkdir -p $(E1_MODEL_DIR)/bad
	cp -r model $(E1_MODEL_DIR)/bad/model
	for patch in $(E1_MODEL_PATCH) $(E1_MODEL_FAULT); do patch -s -p1 -d $(E1_MODEL_DIR)/bad < $$patch || exit 1; done

	@$(MAKE) --no-print-directory -C $(E1_MODEL_DIR)/bad -f model/model.mk model-plans \
	  MODEL_DIR=run PLAN_RUNS="$(E1_FAULT_RUNS)"

	@status=0; \
	for run in $(E1_FAULT_RUNS); do \
	  case $$run in \
	    *TEST_FAULT=2) invariant="hold: no replay issued while held" ;; \
	    *TEST_FAULT=3) invariant="order: parked descriptors keep their queue order" ;; \
	    *TEST_FAULT=4) invariant="hold: a faulted park sends its page request while a shared entry is free" ;; \
	    *)             invariant="hold: no own page request of a head while held" ;; \
	  esac; \
	  log=$(E1_MODEL_DIR)/bad/run/$$(echo $$run | tr ':,=' '---').log; \
	  if grep -q "^	invariant \"$$invariant\" failed" $$log; then \
	    printf '%-24s caught by "%s"\n' $$run "$$invariant"; \
	  else \
	    printf '%-24s NOT CAUGHT by "%s"\n' $$run "$$invariant"; \
	    status=1; \
	  fi; \
	done; exit $$status
