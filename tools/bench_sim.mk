# FOUR-STATE TESTBENCH RUNS
# Include after tb/bench.mk. make bench-sim runs every entry of BENCH_RUNS in poppy, which
# keeps X apart from 0 and 1, and fails if any run fails.

BENCH_SIM_DIR ?= build/benchsim

.PHONY: bench-sim

bench-sim:
	@mkdir -p $(BENCH_SIM_DIR)
	@printf '%s\n' $(BENCH_FILES) > $(BENCH_SIM_DIR)/files.f
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	    args="+$$(echo $$run | sed 's/,/ +/g')"; \
	    log=$(BENCH_SIM_DIR)/run.$$run.log; \
	    poppy sim -f $(BENCH_SIM_DIR)/files.f --top uoc_tb $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; code=$$?; \
	    verdict=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -1); \
	    printf '%-24s %s\n' "$$run" "$${verdict:-no verdict}"; \
	    if [ $$code -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -q "BENCH FAIL" $$log; then failed=1; fi; \
	done; \
	exit $$failed
