# ============================================================================
# bench.mk : Verilator builds and runs of the top-level testbench
# ============================================================================

# Usage from the project root:
#   make -f tb/bench.mk build         build the bench
#   make -f tb/bench.mk run TEST=order SEED=3 [INJECT=latency]
#   make -f tb/bench.mk all           every run, as the sign-off bench check does
#   make -f tb/bench.mk bad           each injected fault must fail its run
#   make -f tb/bench.mk claim-mutant  the claim-rule mutant must fail the victim check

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

VERILATOR_BASE  := --binary --timing --x-initial unique --x-assign unique -Wno-fatal -Wno-lint \
                   -Wno-style --top-module sneffels_odp_tb -Itb -j $(JOBS) -o sneffels_odp_tb
VERILATOR_FLAGS := $(VERILATOR_BASE) --Mdir $(OBJ_DIR)

.PHONY: build run all bad claim-mutant files clean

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

# ----------------------------------------------------------------------------
# Claim-rule mutant
# ----------------------------------------------------------------------------

# A copy of the RTL with the patch applied. The miss_merge run holds the
# claim cases and must fail on the victim check. The bench before the victim
# check was added passes every run on this mutant.
MUTANT_DIR   := $(BENCH_DIR)/claim-mutant
MUTANT_PATCH := tests/cases/claim_free_way.patch
MUTANT_BIN   := $(MUTANT_DIR)/verilator/sneffels_odp_tb
MUTANT_RTL   := $(patsubst rtl/%,$(MUTANT_DIR)/rtl/%,$(RTL_FILES))
MUTANT_LOG   := $(MUTANT_DIR)/miss_merge.log

$(MUTANT_BIN): $(ALL_FILES) tb/sneffels_odp_tb_tests.svh $(MUTANT_PATCH)
	rm -rf $(MUTANT_DIR)/rtl
	mkdir -p $(MUTANT_DIR)/rtl $(MUTANT_DIR)/verilator
	cp $(RTL_FILES) $(MUTANT_DIR)/rtl/
	patch -s -p1 -d $(MUTANT_DIR) < $(MUTANT_PATCH)
	verilator $(VERILATOR_BASE) --Mdir $(MUTANT_DIR)/verilator $(MUTANT_RTL) $(MACRO_FILES) $(CELL_FILES) \
	  $(BENCH_FILES) > $(MUTANT_DIR)/build.log 2>&1 || (tail -40 $(MUTANT_DIR)/build.log; exit 1)

claim-mutant: $(MUTANT_BIN)
	@$(MUTANT_BIN) +test=miss_merge +seed=$(SEED) +period_ns=1 > $(MUTANT_LOG) 2>&1; \
	last=$$(grep -v '^- ' $(MUTANT_LOG) | tail -1); \
	grep -m 3 'victim check' $(MUTANT_LOG); \
	case "$$last" in "BENCH FAIL"*) ;; *) echo "claim mutant NOT CAUGHT: $$last"; exit 1 ;; esac; \
	grep -q 'CHECK FAILED.*victim check' $(MUTANT_LOG) || { echo "claim mutant failed, but not on the victim check"; exit 1; }; \
	echo "claim mutant caught by the victim check"

files:
	@printf '%s\n' $(ALL_FILES)

clean:
	rm -rf $(OBJ_DIR)
