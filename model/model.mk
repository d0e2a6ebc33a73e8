# ============================================================================
# model.mk : protocol models, settled rules and first plans
# ============================================================================

MODEL_DIR     := build/model
MODEL_THREADS := 4
MODEL_SECONDS := 300
RUMUR_FLAGS   := --deadlock-detection stuck --pack-state off
SETTLED_FLAGS := --threads $(MODEL_THREADS) --symmetry-reduction exhaustive
PLAN_FLAGS    := --threads $(MODEL_THREADS) --symmetry-reduction off
MODEL_CFLAGS  := -std=gnu11 -O2 -mcx16 -pthread

# A run is MODEL or MODEL:CHANGES, where CHANGES is a comma list of
# CONSTANT=VALUE or of a PLAN_ switch that is turned on. The first plans of
# admission fail only where prefetches and two requests exceed the entries,
# so they and a settled run of the same size use two unkept entries.
SETTLED_RUNS  := messages pipeline pipeline:UNKEPT=2
PLAN_RUNS     := messages:PLAN_PERMISSION_FAULT messages:PLAN_JOIN_KEPT \
                 messages:PLAN_REPLAY_WAITER messages:PLAN_REPLAY_ENTRY \
                 messages:PLAN_REPLAY_ERROR \
                 pipeline:UNKEPT=2,ADMISSION=1 pipeline:UNKEPT=2,ADMISSION=2 \
                 pipeline:UNKEPT=2,ADMISSION=3 pipeline:PLAN_ATTACH_AT_ORD \
                 pipeline:PLAN_NO_INTERLOCK pipeline:PLAN_NO_WAY_CLAIM \
                 pipeline:PLAN_NO_SEL_FORWARD

.PHONY: model model-plans model-clean

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

# model_source RUN: write the source of RUN to $(MODEL_DIR)/NAME.m, print
# NAME, and fail unless exactly one line changed for each change.
# model_build NAME FLAGS, then model_run NAME: compile $(MODEL_DIR)/NAME and
# run it under the time limit into NAME.log, with its time and exit status
# appended.
define model_shell
model_source() { \
  source=$${1%%:*}; changes=; name=$$source; \
  case $$1 in *:*) changes=$${1#*:}; name=$$source-$$(echo $$changes | tr ',=' '--');; esac; \
  cp model/$$source.m $(MODEL_DIR)/$$name.m; \
  count=0; \
  for change in $$(echo $$changes | tr ',' ' '); do \
    case $$change in \
      *=*) sed -i "s/^\(  $${change%=*} *: *\)[^;]*;/\1$${change#*=};/" $(MODEL_DIR)/$$name.m ;; \
      *)   sed -i "s/^\(  $$change *: *\)false;/\1true;/" $(MODEL_DIR)/$$name.m ;; \
    esac; \
    count=$$((count + 1)); \
  done; \
  if [ $$(diff model/$$source.m $(MODEL_DIR)/$$name.m | grep -c '^>') -ne $$count ]; then \
    echo "$$1: a change matches no constant of model/$$source.m" >&2; return 1; \
  fi; \
  echo $$name; \
}; \
model_build() { \
  rumur $(RUMUR_FLAGS) $$2 --output $(MODEL_DIR)/$$1.c $(MODEL_DIR)/$$1.m > $(MODEL_DIR)/$$1.build 2>&1 \
    && cc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$$1 $(MODEL_DIR)/$$1.c >> $(MODEL_DIR)/$$1.build 2>&1 \
    || { echo "$$1: build failed, see $(MODEL_DIR)/$$1.build" >&2; return 1; }; \
}; \
model_run() { \
  start=$$(date +%s); \
  timeout $(MODEL_SECONDS) $(MODEL_DIR)/$$1 > $(MODEL_DIR)/$$1.log 2>&1; \
  echo "exit $$? after $$(( $$(date +%s) - start )) s" >> $(MODEL_DIR)/$$1.log; \
}
endef

# ----------------------------------------------------------------------------
# Settled rules: no error, every cover reached, inside the time limit
# ----------------------------------------------------------------------------

# A run of a changed size may leave covers unreached, and nothing else.
model:
	@mkdir -p $(MODEL_DIR)
	@$(model_shell); status=0; \
	for run in $(SETTLED_RUNS); do \
	  name=$$(model_source $$run) && model_build $$name "$(SETTLED_FLAGS)" || exit 1; \
	  model_run $$name; \
	  log=$(MODEL_DIR)/$$name.log; \
	  states=$$(sed -n 's/^\t\([0-9]*\) states, .*/\1/p' $$log); \
	  seconds=$$(sed -n 's/^exit 0 after \([0-9]*\) s$$/\1/p' $$log); \
	  errors=$$(sed -n 's/^\t\([0-9]*\) error(s) found.*/\1/p' $$log); \
	  missed=$$(grep -c "not hit$$" $$log); \
	  if [ -n "$$states" ] && [ -n "$$seconds" ] && grep -q "^	No error found" $$log; then \
	    printf '%-20s PASS  %9s states  %4s s\n' $$run $$states $$seconds; \
	  elif [ -n "$$states" ] && [ "$$run" != "$${run%%:*}" ] && [ "$$errors" = "$$missed" ] \
	       && grep -q "^exit 1 after" $$log && ! grep -q "error trace for the error" $$log; then \
	    printf '%-20s PASS  %9s states  %4s s  (%s covers out of reach at this size)\n' \
	      $$run $$states "$$(sed -n 's/^exit 1 after \([0-9]*\) s$$/\1/p' $$log)" $$missed; \
	  else \
	    printf '%-20s FAIL  %s\n' $$run "$$(tail -1 $$log)"; \
	    grep -A2 "error trace for the error" $$log | tail -1; \
	    grep "not hit" $$log; \
	    status=1; \
	  fi; \
	done; exit $$status

# ----------------------------------------------------------------------------
# First plans: each alone must end in a counterexample
# ----------------------------------------------------------------------------

# Without symmetry reduction the trace keeps its names. Drains that other
# threads print around the trace are skipped when its failure is read.
model-plans:
	@mkdir -p $(MODEL_DIR)
	@$(model_shell); status=0; \
	for run in $(PLAN_RUNS); do \
	  name=$$(model_source $$run) && model_build $$name "$(PLAN_FLAGS)" || exit 1; \
	  model_run $$name; \
	  log=$(MODEL_DIR)/$$name.log; \
	  failure=$$(sed -n '/error trace for the error/,$$p' $$log | grep -v '^\s*$$\|drain' | sed -n '2s/^\t//p'); \
	  if [ -n "$$failure" ]; then \
	    printf '%-32s fails as it must: %s\n' $$run "$$failure"; \
	  else \
	    printf '%-32s NO COUNTEREXAMPLE  %s\n' $$run "$$(tail -1 $$log)"; \
	    status=1; \
	  fi; \
	done; exit $$status

model-clean:
	rm -rf $(MODEL_DIR)
