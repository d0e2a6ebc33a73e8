# ============================================================================
# model.mk : protocol models, settled rules and first plans
# ============================================================================

MODEL_DIR     := build/model
MODEL_THREADS := 4
MODEL_SECONDS := 300
RUMUR_FLAGS   := --deadlock-detection stuck --pack-state off
SETTLED_FLAGS := --threads $(MODEL_THREADS) --symmetry-reduction exhaustive
PLAN_FLAGS    := --threads 1 --symmetry-reduction off
MODEL_CFLAGS  := -std=gnu11 -O2 -mcx16 -pthread

MESSAGE_PLANS  := PLAN_PERMISSION_FAULT PLAN_JOIN_KEPT PLAN_REPLAY_WAITER \
                  PLAN_REPLAY_ENTRY PLAN_REPLAY_ERROR
PIPELINE_PLANS := ADMISSION=1 ADMISSION=2 ADMISSION=3 PLAN_ATTACH_AT_ORD \
                  PLAN_NO_INTERLOCK PLAN_NO_WAY_CLAIM PLAN_NO_SEL_FORWARD

.PHONY: model model-plans model-clean

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

# model_build SOURCE NAME FLAGS, then model_check NAME: compile into
# $(MODEL_DIR)/NAME and run it under the time limit into NAME.log. The run
# appends its time and exit status to the log.
define model_shell
model_build() { \
  rumur $(RUMUR_FLAGS) $$3 --output $(MODEL_DIR)/$$2.c $$1 > $(MODEL_DIR)/$$2.build 2>&1 \
    && cc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$$2 $(MODEL_DIR)/$$2.c >> $(MODEL_DIR)/$$2.build 2>&1 \
    || { echo "$$2: build failed, see $(MODEL_DIR)/$$2.build"; return 1; }; \
}; \
model_check() { \
  start=$$(date +%s); \
  timeout $(MODEL_SECONDS) $(MODEL_DIR)/$$1 > $(MODEL_DIR)/$$1.log 2>&1; \
  echo "exit $$? after $$(( $$(date +%s) - start )) s" >> $(MODEL_DIR)/$$1.log; \
}; \
model_field() { \
  sed -n "$$2" $(MODEL_DIR)/$$1.log | head -1; \
}
endef

# ----------------------------------------------------------------------------
# Settled rules: no error, every cover reached, inside the time limit
# ----------------------------------------------------------------------------

model:
	@mkdir -p $(MODEL_DIR)
	@$(model_shell); status=0; \
	for name in messages pipeline; do \
	  model_build model/$$name.m $$name "$(SETTLED_FLAGS)" || exit 1; \
	  model_check $$name; \
	  states=$$(model_field $$name 's/^\t\([0-9]*\) states, .*/\1/p'); \
	  seconds=$$(model_field $$name 's/^exit 0 after \([0-9]*\) s$$/\1/p'); \
	  if grep -q "^	No error found" $(MODEL_DIR)/$$name.log && [ -n "$$states" ] && [ -n "$$seconds" ]; then \
	    printf '%-9s PASS  %9s states  %4s s\n' $$name $$states $$seconds; \
	  else \
	    printf '%-9s FAIL  %s\n' $$name "$$(tail -1 $(MODEL_DIR)/$$name.log)"; \
	    grep -A2 "error trace for the error" $(MODEL_DIR)/$$name.log | tail -1; \
	    grep "not hit" $(MODEL_DIR)/$$name.log; \
	    status=1; \
	  fi; \
	done; exit $$status

# ----------------------------------------------------------------------------
# First plans: each alone must end in a counterexample
# ----------------------------------------------------------------------------

# A switch is turned by changing exactly one line of the source. One thread
# keeps the printed drain of the failing state apart from any other, and
# without symmetry reduction the trace keeps its names.
model-plans:
	@mkdir -p $(MODEL_DIR)/plans
	@$(model_shell); status=0; \
	for plan in $(addprefix messages:,$(MESSAGE_PLANS)) $(addprefix pipeline:,$(PIPELINE_PLANS)); do \
	  source=$${plan%%:*}; switch=$${plan#*:}; name=plans/$$source-$${switch/=/}; \
	  case $$switch in \
	    *=*) sed "s/^\(  $${switch%=*} *: *\)0;/\1$${switch#*=};/" model/$$source.m ;; \
	    *)   sed "s/^\(  $$switch *: *\)false;/\1true;/" model/$$source.m ;; \
	  esac > $(MODEL_DIR)/$$name.m; \
	  if [ $$(diff model/$$source.m $(MODEL_DIR)/$$name.m | grep -c '^>') -ne 1 ]; then \
	    echo "$$plan: switch not found in model/$$source.m"; exit 1; \
	  fi; \
	  model_build $(MODEL_DIR)/$$name.m $$name "$(PLAN_FLAGS)" || exit 1; \
	  model_check $$name; \
	  failure=$$(grep -A2 "error trace for the error" $(MODEL_DIR)/$$name.log | sed -n '3s/^\t//p'); \
	  if [ -n "$$failure" ]; then \
	    printf '%-32s fails as it must: %s\n' $$plan "$$failure"; \
	  else \
	    printf '%-32s NO COUNTEREXAMPLE  %s\n' $$plan "$$(tail -1 $(MODEL_DIR)/$$name.log)"; \
	    status=1; \
	  fi; \
	done; exit $$status

model-clean:
	rm -rf $(MODEL_DIR)
