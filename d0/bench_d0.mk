# ============================================================================
# bench_d0.mk : the locked bench's fault at 0.833 ns
# ============================================================================

D0_0833_DIR    := build/d0-bench-0833
D0_0833_OUT    := build/signoff-d0-bench-0833
D0_0833_PERIOD := 0.833
D0_0833_FAULT  := write of 0 among offers performed at edge 15950, planned for edge 15951
D0_0833_REPORT := $(D0_0833_OUT)/report.json

.PHONY: d0-bench-0833

# D0's design and configuration with core_clk at 0.833 ns, run through the
# bench check alone. The target passes only when review_cases alone fails,
# with the known message, because the bench rounds each half period to whole
# picoseconds (0.417 ns) while it plans register accesses from 0.833 ns.
d0-bench-0833: c0-sources
	mkdir -p $(D0_0833_DIR)

# Design and configuration copies
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); clock = next(c for c in design["clocks"] if c["port"] == "core_clk"); clock.update(period_ns=float(sys.argv[3]), target_ns=float(sys.argv[3])); json.dump(design, open(sys.argv[2], "w"), indent=2)' \
	  d0/design.json $(D0_0833_DIR)/design.json $(D0_0833_PERIOD)
	sed 's|^design *= *"d0/design.json"$$|design  = "$(D0_0833_DIR)/design.json"|' signoff/sneffels_odp_d0.toml > $(D0_0833_DIR)/sneffels_odp_d0.toml
	grep -q '^design  = "$(D0_0833_DIR)/design.json"$$' $(D0_0833_DIR)/sneffels_odp_d0.toml || { echo "the configuration copy does not name $(D0_0833_DIR)/design.json"; exit 1; }

# Bench check, expected to end in SIGNOFF FAIL
	rm -f $(D0_0833_REPORT)
	signoff run $(D0_0833_DIR)/sneffels_odp_d0.toml --only bench --out $(D0_0833_OUT) -j 4 -v > $(D0_0833_DIR)/signoff.log 2>&1; \
	  status=$$?; cat $(D0_0833_DIR)/signoff.log; \
	  [ $$status -eq 1 ] || { echo "signoff exited $$status, expected 1 (SIGNOFF FAIL)"; exit 1; }

# Exactly the known failure
	@test -f $(D0_0833_REPORT) || { echo "no report at $(D0_0833_REPORT)"; exit 1; }
	@bench=$$(jq -r '.checks.bench.status' $(D0_0833_REPORT)); \
	  failed=$$(jq -r '[.checks.bench.items[] | select(.status != "pass") | .name] | join(" ")' $(D0_0833_REPORT)); \
	  echo "bench check: $$bench, failed items: $${failed:-none}"; \
	  [ "$$bench" = fail ] && [ "$$failed" = "run/test=review_cases" ] || { echo "expected the bench check to fail on run/test=review_cases alone"; exit 1; }
	@line=$$(grep -F -m 1 '$(D0_0833_FAULT)' $(D0_0833_OUT)/bench/run.test=review_cases.log) || \
	  { echo "review_cases failed without \"$(D0_0833_FAULT)\""; exit 1; }; \
	  echo "matched: $$line"
	@echo "applied: $$(jq -r '.checks.bench.items[] | select(.name == "clock/core_clk") | .text' $(D0_0833_REPORT))"
	@echo "workload: lookups_per_ns $$(grep -h 'FIGURE lookups_per_ns' $(D0_0833_OUT)/bench/run.test=workload.log | cut -d' ' -f3)"
	@echo "d0-bench-0833: the known fault of the locked bench at $(D0_0833_PERIOD) ns is reproduced"
