# ============================================================================
# bench_f0.mk : F0 testbench runs at both tracker depths
# ============================================================================

F0_BENCH_DIR  ?= build/f0-bench
F0_BEFORE_DIR ?= build/f0-bench-before
F0_BENCH_JOBS ?= 4
F0_PERIOD      = $(shell python3 -c 'import json; print(next(c["period_ns"] for c in json.load(open("$(F0_DESIGN)"))["clocks"] if c["port"] == "core_clk"))')
F0_RUNS        = $(shell python3 -c 'import json; print(" ".join(a.split("=", 1)[1] for a in json.load(open("$(F0_DESIGN)"))["bench"]["plusargs"] if a.startswith("+test=")))')
F0_TESTS      := f0_replay_rewind f0_fairness f0_csr_skew f0_stray_response f0_stride_wrap
F0_RUNS_40     = $(F0_TESTS) $(foreach run,$(F0_RUNS),$(if $(findstring f0_,$(run)),$(run)))
F0_BEFORE_BIN := $(F0_BEFORE_DIR)/bench/verilator/sneffels_odp_tb

# Each new test must fail on E1's RTL with a check of its own item, named
# by these parts of its messages.
F0_CAUGHT_f0_replay_rewind  := queue 4 stalled
F0_CAUGHT_f0_fairness       := part A|part B|PRI request port
F0_CAUGHT_f0_csr_skew       := after the csr_clk edge
F0_CAUGHT_f0_stray_response := expected RSP_OK from the response|PROTOCOL_ERRORS rose
F0_CAUGHT_f0_stride_wrap    := expected no prefetch|expected one prefetch

.PHONY: f0-bench f0-bench-40 f0-before

# ----------------------------------------------------------------------------
# Runs at the F0 period, seed 1
# ----------------------------------------------------------------------------

# $(call f0_runs,DEPTH,RUNS). The copy holds E1 with both F0 patches.
define f0_runs
	$(MAKE) --no-print-directory f0-sources F0_DIR=$(F0_BENCH_DIR)
	$(MAKE) --no-print-directory -C $(F0_BENCH_DIR)/src -f tb/bench.mk build \
	  BENCH_DIR=$(abspath $(F0_BENCH_DIR))/depth$(1) JOBS=$(F0_BENCH_JOBS) DEPTH=$(1)
	mkdir -p $(F0_BENCH_DIR)/depth$(1)/logs
	@echo "TRACKER_DEPTH $(1), core_clk period $(F0_PERIOD) ns, seed 1"
	@status=0; for test in $(2); do \
	  log=$(F0_BENCH_DIR)/depth$(1)/logs/$$test.log; \
	  start=$$(date +%s.%N); \
	  $(F0_BENCH_DIR)/depth$(1)/verilator/sneffels_odp_tb +test=$$test +seed=1 +period_ns=$(F0_PERIOD) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  printf '%-66s %6.2f s  %s\n' $$test $$(echo "$$end - $$start" | bc) "$$last"; \
	  case "$$last" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done; exit $$status
endef

f0-bench:
	$(call f0_runs,24,$(F0_RUNS))

f0-bench-40:
	$(call f0_runs,40,$(F0_RUNS_40))

# ----------------------------------------------------------------------------
# New tests before the mends
# ----------------------------------------------------------------------------

# $(call f0_caught,TEST,PATTERN)
f0_caught = log=$(F0_BEFORE_DIR)/logs/$(1).log; \
  $(F0_BEFORE_BIN) +test=$(1) +seed=1 +period_ns=$(F0_PERIOD) > $$log 2>&1; \
  last=$$(grep -v '^- ' $$log | tail -1); \
  if [[ "$$last" == "BENCH FAIL"* ]] && grep -qE 'CHECK FAILED \[$(1)\] edge [0-9]+: .*($(2))' $$log; then \
    printf '%-18s caught: %s\n' $(1) "$$last"; \
  else \
    printf '%-18s NOT CAUGHT: %s\n' $(1) "$$last"; status=1; \
  fi; \
  grep -m 2 -E 'CHECK FAILED.*($(2))' $$log | cut -c1-220;

# E1's RTL with the C0 and E1 patches and only F0's bench patch
f0-before:
	rm -rf $(F0_BEFORE_DIR)
	mkdir -p $(F0_BEFORE_DIR)/src $(F0_BEFORE_DIR)/logs
	cp -r rtl tb macros $(F0_BEFORE_DIR)/src/
	for patch in eco/c0/rtl.patch eco/c0/bench.patch eco/e1/rtl.patch eco/e1/bench.patch f0/bench.patch; do \
	  patch -s -p1 -d $(F0_BEFORE_DIR)/src < $$patch || exit 1; \
	done
	$(MAKE) --no-print-directory -C $(F0_BEFORE_DIR)/src -f tb/bench.mk build \
	  BENCH_DIR=$(abspath $(F0_BEFORE_DIR))/bench JOBS=$(F0_BENCH_JOBS)
	@status=0; $(foreach test,$(F0_TESTS),$(call f0_caught,$(test),$(F0_CAUGHT_$(test)))) exit $$status

# ----------------------------------------------------------------------------
# Mutant of the register-port reset
# ----------------------------------------------------------------------------

# The csr_clk reset synchronizer's first stage held at 1 releases the
# register port one csr_clk edge early. The csr_reset run must catch it on
# the edge of the first csr_ack after the reset.
F0_MUTANT_DIR := build/f0-mutant

.PHONY: f0-mutant

f0-mutant:
	$(MAKE) --no-print-directory f0-sources F0_DIR=$(F0_MUTANT_DIR)
	patch -s -p1 -d $(F0_MUTANT_DIR)/src < tests/cases/f0_csr_reset_early.patch
	$(MAKE) --no-print-directory -C $(F0_MUTANT_DIR)/src -f tb/bench.mk build \
	  BENCH_DIR=$(abspath $(F0_MUTANT_DIR))/bench JOBS=$(F0_BENCH_JOBS)
	@log=$(F0_MUTANT_DIR)/csr_reset.log; \
	$(F0_MUTANT_DIR)/bench/verilator/sneffels_odp_tb +test=csr_reset +seed=1 +period_ns=$(F0_PERIOD) > $$log 2>&1; \
	last=$$(grep -v '^- ' $$log | tail -1); \
	if [[ "$$last" == "BENCH FAIL"* ]] && grep -q 'CHECK FAILED \[csr_reset\] .*csr_ack high at csr_clk edge 4' $$log; then \
	  echo "f0_csr_reset_early caught: $$last"; grep -m1 'CHECK FAILED' $$log; \
	else echo "f0_csr_reset_early NOT CAUGHT: $$last"; exit 1; fi
