# RELEASE 1.3
# Counter freeze and ID revision as a metal-only ECO on the routed database of release 1.2. The
# frozen RTL, testbench and model are copied to $(R13_SOURCE) and patched there, first with release
# 1.1's patches and then with release 1.3's own.
.PHONY: counter-freeze-source counter-freeze-bench counter-freeze-model
R13 := counter_freeze
R13_BUILD := build/$(R13)
R13_SOURCE := $(R13_BUILD)/source
R13_PATCHES := $(sort $(wildcard eco/$(R13)/*.patch))
R13_RTL := $(patsubst rtl/%,$(R13_SOURCE)/rtl/%,$(RTL_FILES))

# PATCHED SOURCES
counter-freeze-source: $(R13_SOURCE)/applied
$(R13_BUILD)/stamps/source.sum: FORCE $(ECO_COPIED) $(ECO_PATCHES) $(R13_PATCHES)
	$(call content_stamp,source)
$(R13_SOURCE)/applied: $(R13_BUILD)/stamps/source.sum
	rm -rf $(R13_SOURCE)
	mkdir -p $(R13_SOURCE)
	cp -r rtl tb model tests $(R13_SOURCE)/
	for patch in $(ECO_PATCHES) $(R13_PATCHES); do \
	    patch -p1 -s -d $(R13_SOURCE) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	find $(R13_SOURCE) -name '*.rej' -o -name '*.orig' | { ! grep .; }
	printf '%s\n' $(ECO_PATCHES) $(R13_PATCHES) > $@

# FUNCTION OF THE PATCHED COPY
counter-freeze-model: $(R13_SOURCE)/applied
	python3 $(R13_SOURCE)/model/test_model.py

counter-freeze-bench: $(R13_SOURCE)/applied
	$(MAKE) -C $(R13_SOURCE) -f tb/bench.mk bench BENCH_DIR=$(CURDIR)/$(R13_BUILD)/bench

# MUTANTS OF THE NEW LOGIC
# The sign-off command draws its mutants over the whole RTL, so the few release 1.3 lines get
# hand-made mutants of their own. Each must fail the freeze test in the four-state simulator,
# which must first pass on the unchanged copy.
.PHONY: counter-freeze-mutants counter-freeze-mutants-fault
counter-freeze-mutants: $(R13_SOURCE)/applied
	python3 scripts/freeze_mutants.py --source $(R13_SOURCE) --work $(R13_BUILD)/mutants \
	    --run "$(MAKE) --no-print-directory -f tb/bench.mk -f $(CURDIR)/tools/bench_sim.mk bench-sim \
	        BENCH_SIM_DIR=sim BENCH_RUNS=test=freeze,seed=1"

# The check must fail when the bench misses a mutant, here a bench that always passes.
counter-freeze-mutants-fault: $(R13_SOURCE)/applied
	! python3 scripts/freeze_mutants.py --source $(R13_SOURCE) --work $(R13_BUILD)/mutants_fault --run true old_id
