# TESTBENCH
# make -f tb/bench.mk bench builds the testbench once with Verilator and runs every entry of
# BENCH_RUNS from the project's root. A run entry is its plusargs with commas for spaces.

BENCH_DIR ?= build/bench
BENCH_JOBS ?= 4
# The testbench's long tasks take minutes to optimise, while every run takes seconds without.
BENCH_OPT ?= -O0
BENCH_PERIOD_NS ?= 1.176
BENCH_RTL ?= rtl/uoc_pkg.sv $(filter-out rtl/uoc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MACROS ?= tb/macros/fakeram_256x64.sv tb/macros/fakeram7_64x256.sv
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_TB := tb/uoc_tb_pkg.sv tb/uoc_tb.sv tb/uoc_pointer_checks.sv
BENCH_FILES = $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_CELLS) $(BENCH_TB)
BENCH_RUNS ?= test=workload test=idle test=random,seed=1 test=random,seed=2 test=invalidate \
              test=fill_lookup test=resets test=apb test=scan test=miss_flush
BENCH_PROGRAM := $(BENCH_DIR)/obj/bench

.PHONY: bench bench-build

bench-build: $(BENCH_PROGRAM)

$(BENCH_PROGRAM): $(BENCH_FILES) tests/cases/scan_lines.hex tests/cases/scan_expected.hex tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
	    --x-initial unique --x-assign unique --top-module uoc_tb -j $(BENCH_JOBS) \
	    -MAKEFLAGS "OPT_FAST=$(BENCH_OPT) OPT_GLOBAL=$(BENCH_OPT)" --Mdir $(BENCH_DIR)/obj -o bench \
	    $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 || { grep -m 20 "%Error" $(BENCH_DIR)/build.log; exit 1; }

# Each run prints its last BENCH line and its time. A failed run fails the target after all have run.
bench: $(BENCH_PROGRAM)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	    args="+$$(echo $$run | sed 's/,/ +/g')"; \
	    log=$(BENCH_DIR)/run.$$run.log; \
	    start=$$(date +%s.%N); \
	    $(BENCH_PROGRAM) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; code=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    verdict=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -1); \
	    printf '%-24s %6.1f s  %s\n' "$$run" "$$seconds" "$${verdict:-no verdict}"; \
	    grep -h "^FIGURE" $$log | sed 's/^/    /'; \
	    if [ $$code -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -q "BENCH FAIL" $$log; then \
	        failed=1; grep -m 5 "BENCH FAIL" $$log | sed 's/^/    /'; \
	    fi; \
	done; \
	exit $$failed
