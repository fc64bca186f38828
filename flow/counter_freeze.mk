# RELEASE 1.3
# Counter freeze and ID revision as a metal-only ECO on the routed database of release 1.2. The
# frozen RTL, testbench and model are copied to $(R13_SOURCE) and patched there, first with release
# 1.1's patches and then with release 1.3's own.
.PHONY: counter-freeze-source counter-freeze-bench counter-freeze-model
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

# SPARE CELLS OF THE EDIT
# Release 1.2's spare check with the edit: the spares that it uses and the cells that it
# reconnects on its nets, every other spare still tied and open, and the free spares that remain.
.PHONY: counter-freeze-spare-check counter-freeze-spare-check-fault
R13_EDIT := flow/$(R13)/edit.tsv
R13_ASSIGNMENT := flow/$(R13)/spares.tsv
R13_SPARE_DEF ?= $(R13_BUILD)/final.def
# Once an edit has used spares, release 1.1's ECO no longer has to fit in the rest: its coverage is
# printed as a note, as a measure of the inventory left.
R13_SPARE_CHECK = $(SPARE_CHECK) --demand-note --edit $(R13_EDIT) --assignment $(R13_ASSIGNMENT)

counter-freeze-spare-check: $(R13_SPARE_DEF) $(R13_EDIT) $(R13_ASSIGNMENT)
	$(R13_SPARE_CHECK) --def $<

# The check must fail on a copy of the layout whose freeze flop has lost its QN net, and on a copy
# where an unused spare of the same group drives a signal net, each for that reason.
R13_SPARE_FAULT := $(R13_BUILD)/spares_fault
counter-freeze-spare-check-fault: $(R13_SPARE_DEF) $(R13_EDIT) $(R13_ASSIGNMENT)
	@mkdir -p $(R13_SPARE_FAULT)
	flop=$$(awk -F'\t' '$$1 == "freeze" { print $$3 }' $(R13_ASSIGNMENT)); \
	group=$$(awk -F'\t' '$$1 == "freeze" { print $$4 }' $(R13_ASSIGNMENT)); \
	net=$$(awk -F'\t' '$$1 == "connect" && $$2 == "@freeze" && $$3 == "QN" { print substr($$4, 2) }' $(R13_EDIT)); \
	unused=$${group}_nand2_0; \
	test -n "$$flop" -a -n "$$group" -a -n "$$net" && ! cut -f3 $(R13_ASSIGNMENT) | grep -qx "$$unused" \
	    && sed "/^NETS /,/^END NETS/ s/( $$flop QN ) //" $< > $(R13_SPARE_FAULT)/output_lost.def \
	    && awk -v pin="( $$unused Y )" '/^NETS/ { nets = 1 } \
	        nets == 1 && /^ *- / && !/^ *- (spare_|VDD|VSS)/ { sub(/^ *- [^ ]+/, "& " pin); nets = 2 } { print }' \
	        $< > $(R13_SPARE_FAULT)/output_used.def \
	    && { $(R13_SPARE_CHECK) --def $(R13_SPARE_FAULT)/output_lost.def > $(R13_SPARE_FAULT)/output_lost.log; test $$? -eq 1; } \
	    && grep "$$flop/QN (freeze) is on no net, not on $$net" $(R13_SPARE_FAULT)/output_lost.log \
	    && { $(R13_SPARE_CHECK) --def $(R13_SPARE_FAULT)/output_used.def > $(R13_SPARE_FAULT)/output_used.log; test $$? -eq 1; } \
	    && grep "$$unused/Y drives net" $(R13_SPARE_FAULT)/output_used.log
