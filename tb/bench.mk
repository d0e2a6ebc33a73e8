# ============================================================================
# bench.mk : Verilator builds and runs of the top-level testbench
# ============================================================================

# Usage from the project root:
#   make -f tb/bench.mk build         build the bench
#   make -f tb/bench.mk run TEST=order SEED=3 [INJECT=latency]
#   make -f tb/bench.mk all           every run, as the sign-off bench check does
#   make -f tb/bench.mk bad           each injected fault must fail its run

BENCH_DIR   ?= build/tb
OBJ_DIR     := $(BENCH_DIR)/verilator
BENCH_BIN   := $(OBJ_DIR)/sneffels_odp_tb
JOBS        ?= 4

RTL_FILES   := rtl/sneffels_odp_pkg.sv $(filter-out rtl/sneffels_odp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MACRO_FILES := $(sort $(wildcard macros/*.sv))
CELL_FILES  := tb/cells/ICGx1_ASAP7_75t_L.sv
BENCH_FILES := tb/odp_reference_model.sv tb/odp_hub_model.sv tb/sneffels_odp_tb.sv
ALL_FILES   := $(RTL_FILES) $(MACRO_FILES) $(CELL_FILES) $(BENCH_FILES)

TESTS       := workload miss_merge prefetch fault_replay order invalidate protocol_errors \
               resources_full core_reset csr_reset registers review_cases
TEST        ?= workload
SEED        ?= 1
INJECT      ?=
PLUSARGS     = +test=$(TEST) +seed=$(SEED) $(if $(INJECT),+inject=$(INJECT)) +period_ns=1

VERILATOR_FLAGS := --binary --timing --x-initial unique --x-assign unique -Wno-fatal -Wno-lint \
                   -Wno-style --top-module sneffels_odp_tb -Itb -j $(JOBS) --Mdir $(OBJ_DIR) \
                   -o sneffels_odp_tb

.PHONY: build run all bad files clean

build: $(BENCH_BIN)

$(BENCH_BIN): $(ALL_FILES) tb/sneffels_odp_tb_tests.svh
	mkdir -p $(OBJ_DIR)
	verilator $(VERILATOR_FLAGS) $(ALL_FILES) > $(BENCH_DIR)/build.log 2>&1 || (tail -40 $(BENCH_DIR)/build.log; exit 1)

run: $(BENCH_BIN)
	mkdir -p $(BENCH_DIR)/logs
	$(BENCH_BIN) $(PLUSARGS) > $(BENCH_DIR)/logs/$(TEST)$(if $(INJECT),.$(INJECT)).log 2>&1; \
	tail -3 $(BENCH_DIR)/logs/$(TEST)$(if $(INJECT),.$(INJECT)).log

# Each run and its time; a run passes when its last line is BENCH PASS
all: $(BENCH_BIN)
	mkdir -p $(BENCH_DIR)/logs
	@status=0; for test in $(TESTS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) +test=$$test +seed=$(SEED) +period_ns=1 > $(BENCH_DIR)/logs/$$test.log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/logs/$$test.log | tail -1); \
	  printf '%-16s %6.2f s  %s\n' $$test $$(echo "$$end - $$start" | bc) "$$last"; \
	  case "$$last" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done; exit $$status

# Each injection breaks one expected value in the bench, and its run must fail
BAD_RUNS    := latency:workload counter:registers translation:miss_merge

bad: $(BENCH_BIN)
	mkdir -p $(BENCH_DIR)/logs
	@status=0; for pair in $(BAD_RUNS); do \
	  inject=$${pair%%:*}; test=$${pair##*:}; \
	  $(BENCH_BIN) +test=$$test +seed=$(SEED) +inject=$$inject +period_ns=1 > $(BENCH_DIR)/logs/$$test.$$inject.log 2>&1; \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/logs/$$test.$$inject.log | tail -1); \
	  case "$$last" in "BENCH FAIL"*) verdict="failed, as it must" ;; *) verdict="NOT CAUGHT"; status=1 ;; esac; \
	  printf '%-12s %-12s %s\n' $$inject $$test "$$verdict"; \
	done; exit $$status

files:
	@printf '%s\n' $(ALL_FILES)

clean:
	rm -rf $(OBJ_DIR)
