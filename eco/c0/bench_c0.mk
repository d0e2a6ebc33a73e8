# ============================================================================
# bench_c0.mk : C0 rule mutants against the C0 testbench
# ============================================================================

# Each mutant is a copy of rtl/, macros/ and tb/ with the C0 RTL patch, the
# C0 testbench patch and the mutant's own patch applied. It is built with
# the testbench's make file and must end the run named beside it in BENCH
# FAIL.
C0_BENCH_DIR ?= build/c0-bench
C0_JOBS      ?= 4
C0_MUTANTS   := c0_stage_allocates:review_cases \
                c0_flush_at_write:review_cases \
                c0_idle_without_enable:core_reset \
                c0_joined_counts:review_cases

.PHONY: c0-rule-mutants

c0-rule-mutants:
	@status=0; for pair in $(C0_MUTANTS); do \
	  name=$${pair%%:*}; test=$${pair##*:}; dir=$(C0_BENCH_DIR)/$$name; \
	  rm -rf $$dir; mkdir -p $$dir; cp -r rtl macros tb $$dir/; \
	  if ! { patch -s -p1 -d $$dir < eco/c0/rtl.patch && patch -s -p1 -d $$dir < eco/c0/bench.patch && \
	         patch -s -p1 -d $$dir < tests/cases/$$name.patch; }; then \
	    echo "$$name: a patch does not apply"; status=1; continue; \
	  fi; \
	  if ! $(MAKE) --no-print-directory -C $$dir -f tb/bench.mk build JOBS=$(C0_JOBS) > $$dir/build.log 2>&1; then \
	    tail -20 $$dir/build.log; echo "$$name: build failed"; status=1; continue; \
	  fi; \
	  $$dir/build/tb/verilator/sneffels_odp_tb +test=$$test +seed=1 +period_ns=1 > $$dir/$$test.log 2>&1; \
	  last=$$(grep -v '^- ' $$dir/$$test.log | tail -1); \
	  case "$$last" in \
	    "BENCH FAIL"*) printf '%-24s %-14s caught: %s\n' $$name $$test "$$last" ;; \
	    *) printf '%-24s %-14s NOT CAUGHT: %s\n' $$name $$test "$$last"; status=1 ;; \
	  esac; \
	  grep -m 2 'CHECK FAILED' $$dir/$$test.log | cut -c1-160; \
	done; exit $$status
