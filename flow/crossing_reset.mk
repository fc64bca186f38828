# RELEASE 1.6
# The crossing mend on release 1.3's function. The frozen RTL, testbench and model are copied to
# $(R16_SOURCE) and patched there with release 1.1's, release 1.3's and release 1.6's patches. The
# 850 MHz part is laid out from that copy as an inner make with BUILD=$(R16_BUILD), with release
# 1.2's stages and settings, and the 1.0 GHz and compact parts read the same copy.
.PHONY: crossing-reset-source crossing-reset-model crossing-reset-bench crossing-reset-bench-release-1-3 \
        crossing-reset-mutants crossing-reset-mutants-fault crossing-reset-gate-check
R16_SOURCE := $(R16_BUILD)/source
R16_PATCHES := $(sort $(wildcard eco/$(R16)/*.patch))
R16_RTL := $(patsubst rtl/%,$(R16_SOURCE)/rtl/%,$(RTL_FILES))
R16_SIGNOFF_OUT := build/signoff/$(DESIGN)_$(R16)
R16_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)

# PATCHED SOURCES
crossing-reset-source: $(R16_SOURCE)/applied
$(R16_BUILD)/stamps/source.sum: FORCE $(ECO_COPIED) $(ECO_PATCHES) $(R13_PATCHES) $(R16_PATCHES)
	$(call content_stamp,source)
$(R16_SOURCE)/applied: $(R16_BUILD)/stamps/source.sum
	rm -rf $(R16_SOURCE)
	mkdir -p $(R16_SOURCE)
	cp -r rtl tb model tests $(R16_SOURCE)/
	for patch in $(ECO_PATCHES) $(R13_PATCHES) $(R16_PATCHES); do \
	    patch -p1 -s -d $(R16_SOURCE) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	find $(R16_SOURCE) -name '*.rej' -o -name '*.orig' | { ! grep .; }
	printf '%s\n' $(ECO_PATCHES) $(R13_PATCHES) $(R16_PATCHES) > $@

# FUNCTION OF THE PATCHED COPY
crossing-reset-model: $(R16_SOURCE)/applied
	python3 $(R16_SOURCE)/model/test_model.py

crossing-reset-bench: $(R16_SOURCE)/applied
	$(MAKE) -C $(R16_SOURCE) -f tb/bench.mk bench BENCH_DIR=$(CURDIR)/$(R16_BUILD)/bench

# The new APB test must fail on release 1.3's RTL: release 1.6's testbench patch alone is applied
# to a copy of release 1.3's sources, and the APB run must end with failures of the back-to-back
# sweep.
R16_ON_R13 := $(R16_BUILD)/release_1_3
R16_SWEEP_FAILURE := core reset across back-to-back accesses
crossing-reset-bench-release-1-3: $(R13_SOURCE)/applied
	rm -rf $(R16_ON_R13)
	mkdir -p $(R16_ON_R13)
	cp -r $(R13_SOURCE)/rtl $(R13_SOURCE)/tb $(R13_SOURCE)/tests $(R16_ON_R13)/
	patch -p1 -s -d $(R16_ON_R13) --no-backup-if-mismatch < eco/$(R16)/tb.patch
	! $(MAKE) -C $(R16_ON_R13) -f tb/bench.mk bench BENCH_DIR=$(CURDIR)/$(R16_ON_R13)/bench BENCH_RUNS=test=apb
	grep -c "$(R16_SWEEP_FAILURE)" $(R16_ON_R13)/bench/run.test=apb.log

# MUTANTS OF THE NEW LOGIC
# Each hand-made mutant of the mend must fail the APB test in the four-state simulator, which must
# first pass on the unchanged copy.
R16_MUTANT_RUN = $(MAKE) --no-print-directory -f tb/bench.mk -f $(CURDIR)/tools/bench_sim.mk bench-sim \
    BENCH_SIM_DIR=sim BENCH_RUNS=test=apb
crossing-reset-mutants: $(R16_SOURCE)/applied
	python3 scripts/crossing_mutants.py --source $(R16_SOURCE) --work $(R16_BUILD)/mutants --run "$(R16_MUTANT_RUN)"

# The check must fail when the bench misses a mutant, here a bench that always passes.
R16_FAULT_MUTANT := hold_without_open
crossing-reset-mutants-fault: $(R16_SOURCE)/applied
	! python3 scripts/crossing_mutants.py --source $(R16_SOURCE) --work $(R16_BUILD)/mutants_fault --run true \
	    $(R16_FAULT_MUTANT)

# The gate check on the patched RTL of release 1.6.
crossing-reset-gate-check: crossing-reset-source
	@mkdir -p $(GATE_DIR)
	printf '%s\n' $(patsubst rtl/%,$(R16_SOURCE)/rtl/%,$(GATE_RTL)) $(GATE_TB) > $(GATE_DIR)/release_1_6.f
	$(call GATE_CHECK,$(GATE_DIR)/release_1_6.f,$(GATE_DIR)/release_1_6.log)

# 850 MHZ LAYOUT
.PHONY: crossing-reset crossing-reset-synth crossing-reset-place crossing-reset-ci crossing-reset-signoff \
        crossing-reset-scripts
ifneq ($(BUILD),$(R16_BUILD))
R16_MAKE = $(MAKE) --no-print-directory BUILD=$(R16_BUILD)

crossing-reset-synth: crossing-reset-source
	@$(R16_MAKE) synth

crossing-reset-place: crossing-reset-source
	@$(R16_MAKE) timing

crossing-reset: crossing-reset-source
	@$(R16_MAKE) gds

# The 850 MHz part's share of continuous integration: the flow through detailed placement with the
# floorplan check and its faults, and equivalence of the placed netlist.
crossing-reset-ci: crossing-reset-source
	@$(R16_MAKE) timing check-floorplan check-floorplan-fault equiv

# SIGN-OFF OF THE 850 MHZ PART
# The sign-off command after the committed views are rebuilt, then every project script on the
# layout, each run even where one fails: clock report and hold area at the specification's limits,
# scan shift through every chain, the patched four-state reset check on RTL and netlist, the power
# ratio, the Vt mix, the floorplan check with its faults, the spare check and the gate check.
crossing-reset-signoff: crossing-reset
	@$(R16_MAKE) committed-views
	@status=0; \
	signoff run signoff/$(DESIGN)_$(R16).toml $(R16_SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory crossing-reset-scripts || status=1; \
	exit $$status

crossing-reset-scripts: crossing-reset-source
	@status=0; \
	$(R16_MAKE) -k back-end-checks back-end-checks-fault scan-shift reset-check power-ratio vt-mix check-floorplan \
	    check-floorplan-fault spare-check spare-check-fault \
	    RTL_FILES="$(R16_RTL)" RESET_TB=$(R16_SOURCE)/tb/reset_check_tb.sv \
	    POWER_NETLIST=$(R16_BUILD)/final.v POWER_DEF=$(R16_BUILD)/final.def \
	    POWER_SPEF=$(R16_SIGNOFF_OUT)/parasitics/TT.spef SIM_NETLIST=$(R16_BUILD)/final.v || status=1; \
	$(MAKE) --no-print-directory -k crossing-reset-gate-check GATE_DIR=$(R16_BUILD)/gatechk || status=1; \
	exit $$status
endif
