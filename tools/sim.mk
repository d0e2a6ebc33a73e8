# ============================================================================
# sim.mk : four-state runs of the top-level testbench in Poppy
# ============================================================================

# Usage from the project root:
#   make -f tools/sim.mk sim TEST=core_reset SEED=2
#   make -f tools/sim.mk sim-all SEED=1
# The file list and run names come from the bench's own make file.

include tb/bench.mk

POPPY       ?= poppy
POPPY_DIR   := build/tb/poppy
POPPY_FILES := $(POPPY_DIR)/files.f
POPPY_FLAGS := --threads 4 --build-threads 4 --cache $(POPPY_DIR)/cache

.PHONY: sim sim-all sim-files

sim-files:
	mkdir -p $(POPPY_DIR)/logs
	printf '%s\n' -I tb $(ALL_FILES) > $(POPPY_FILES)

sim: sim-files
	$(POPPY) sim -f $(POPPY_FILES) --top sneffels_odp_tb --seed $(SEED) $(POPPY_FLAGS) \
	  $(PLUSARGS) > $(POPPY_DIR)/logs/$(TEST).log 2>&1; \
	tail -3 $(POPPY_DIR)/logs/$(TEST).log; \
	grep -q '^BENCH PASS$$' $(POPPY_DIR)/logs/$(TEST).log

# A run passes only when BENCH PASS is printed and nothing failed
sim-all: sim-files
	@status=0; for test in $(TESTS); do \
	  start=$$(date +%s.%N); \
	  $(POPPY) sim -f $(POPPY_FILES) --top sneffels_odp_tb --seed $(SEED) $(POPPY_FLAGS) \
	    +test=$$test +seed=$(SEED) +period_ns=1 > $(POPPY_DIR)/logs/$$test.log 2>&1; \
	  code=$$?; end=$$(date +%s.%N); \
	  if grep -q '^BENCH PASS$$' $(POPPY_DIR)/logs/$$test.log && [ $$code -eq 0 ]; then verdict=pass; else verdict=FAIL; status=1; fi; \
	  printf '%-16s %7.1f s  %s\n' $$test $$(echo "$$end - $$start" | bc) $$verdict; \
	done; exit $$status
