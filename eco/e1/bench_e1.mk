# ============================================================================
# bench_e1.mk : E1 testbench runs and rule mutants
# ============================================================================

E1_BENCH_DIR ?= build/e1-bench
E1_JOBS      ?= 4
E1_PERIOD     = $(shell python3 -c 'import json; print(next(c["period_ns"] for c in json.load(open("$(E1_DESIGN)"))["clocks"] if c["port"] == "core_clk"))')
E1_RUNS       = $(shell python3 -c 'import json; print(" ".join(a.split("=", 1)[1] for a in json.load(open("$(E1_DESIGN)"))["bench"]["plusargs"] if a.startswith("+test=")))')
E1_BENCH_BIN := $(E1_BENCH_DIR)/bench/verilator/sneffels_odp_tb

# Each mutant breaks one rule of the replay hold and must end the run named
# beside it in BENCH FAIL.
E1_MUTANTS   := e1_hold_ignored:replay_hold \
                e1_hold_late:registers \
                e1_shared_requests_blocked:replay_hold \
                e1_head_request_sent:replay_hold \
                e1_release_reordered:replay_hold \
                e1_hold_lost_on_port_reset:replay_hold

.PHONY: e1-bench e1-rule-mutants

# ----------------------------------------------------------------------------
# Every run of the E1 design at its core_clk period, seed 1
# ----------------------------------------------------------------------------

e1-bench: e1-sources
	$(MAKE) --no-print-directory -C $(E1_SRC) -f tb/bench.mk build BENCH_DIR=$(abspath $(E1_BENCH_DIR))/bench JOBS=$(E1_JOBS)
	mkdir -p $(E1_BENCH_DIR)/logs
	@echo "core_clk period $(E1_PERIOD) ns, seed 1"
	@status=0; for test in $(E1_RUNS); do \
	  log=$(E1_BENCH_DIR)/logs/$$test.log; \
	  start=$$(date +%s.%N); \
	  $(E1_BENCH_BIN) +test=$$test +seed=1 +period_ns=$(E1_PERIOD) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  printf '%-16s %6.2f s  %s\n' $$test $$(echo "$$end - $$start" | bc) "$$last"; \
	  case "$$last" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Rule mutants
# ----------------------------------------------------------------------------

# Each mutant is a copy of rtl/, macros/ and tb/ with the C0 patches, the E1
# patches and the mutant's own patch applied, run at the E1 period.
e1-rule-mutants:
	@status=0; for pair in $(E1_MUTANTS); do \
	  name=$${pair%%:*}; test=$${pair##*:}; dir=$(E1_BENCH_DIR)/$$name; \
	  rm -rf $$dir; mkdir -p $$dir; cp -r rtl macros tb $$dir/; \
	  if ! { patch -s -p1 -d $$dir < eco/c0/rtl.patch && patch -s -p1 -d $$dir < eco/c0/bench.patch && \
	         patch -s -p1 -d $$dir < eco/e1/rtl.patch && patch -s -p1 -d $$dir < eco/e1/bench.patch && \
	         patch -s -p1 -d $$dir < tests/cases/$$name.patch; }; then \
	    echo "$$name: a patch does not apply"; status=1; continue; \
	  fi; \
	  if ! $(MAKE) --no-print-directory -C $$dir -f tb/bench.mk build JOBS=$(E1_JOBS) > $$dir/build.log 2>&1; then \
	    tail -20 $$dir/build.log; echo "$$name: build failed"; status=1; continue; \
	  fi; \
	  $$dir/build/tb/verilator/sneffels_odp_tb +test=$$test +seed=1 +period_ns=$(E1_PERIOD) > $$dir/$$test.log 2>&1; \
	  last=$$(grep -v '^- ' $$dir/$$test.log | tail -1); \
	  case "$$last" in \
	    "BENCH FAIL"*) printf '%-28s %-12s caught: %s\n' $$name $$test "$$last" ;; \
	    *) printf '%-28s %-12s NOT CAUGHT: %s\n' $$name $$test "$$last"; status=1 ;; \
	  esac; \
	  grep -m 2 'CHECK FAILED' $$dir/$$test.log | cut -c1-200; \
	done; exit $$status
