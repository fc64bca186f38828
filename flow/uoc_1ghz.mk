# RELEASE 1.4: 1.0 GHZ SPEED GRADE
# Release 1.3's function laid out again at 1,000 ps, as an inner make with BUILD=$(R14_BUILD), after
# release 1.3's patched copy of the sources is made. The stages are release 1.2's; the grade's
# settings stand in flow/uoc_1ghz/settings.tcl.
.PHONY: uoc-1ghz uoc-1ghz-synth uoc-1ghz-place uoc-1ghz-budget uoc-1ghz-ci uoc-1ghz-early
R14_SIGNOFF_OUT := build/signoff/$(R14)
R14_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
ifneq ($(BUILD),$(R14_BUILD))
R14_MAKE = $(MAKE) --no-print-directory BUILD=$(R14_BUILD)

uoc-1ghz-synth: counter-freeze-source
	@$(R14_MAKE) synth

uoc-1ghz-place: counter-freeze-source
	@$(R14_MAKE) timing

uoc-1ghz: counter-freeze-source
	@$(R14_MAKE) gds

# BUDGET
# Release 1.3's routed database timed with the 1.0 GHz constraints, func and shift, at SS and FF,
# and the failing and near ends sorted into classes. The report is the grade's budget.
BUDGET_DIR := build/$(R14)_budget
BUDGET_NEAR_PS := 100
uoc-1ghz-budget: $(BUDGET_DIR)/budget.txt
$(BUDGET_DIR)/budget.txt: $(R13_BUILD)/final.odb flow/uoc_1ghz/budget.tcl scripts/budget.py \
    constraints/uoc_func.sdc constraints/uoc_shift.sdc constraints/uoc_grades.tcl
	@mkdir -p $(@D)
	@for mode in func shift; do \
	    BUDGET_MODE=$$mode BUDGET_OUT=$(@D) BUDGET_NEAR=$(BUDGET_NEAR_PS) BUDGET_DATABASE=$(R13_BUILD) \
	    BUILD_DIR=$(R13_BUILD) UOC_GRADE=1ghz $(subst -threads 8,-threads 4,$(ROUTER)) flow/uoc_1ghz/budget.tcl \
	        > $(@D)/budget_$$mode.log 2>&1 || { tail -20 $(@D)/budget_$$mode.log; exit 1; }; \
	done
	python3 scripts/budget.py $(@D)/paths_func_ss_max.rpt $(@D)/paths_func_ss_min.rpt \
	    $(@D)/paths_func_ff_min.rpt $(@D)/paths_shift_ss_max.rpt $(@D)/paths_shift_ss_min.rpt \
	    $(@D)/paths_shift_ff_min.rpt --summary $(@D)/summary_func.txt --summary $(@D)/summary_shift.txt \
	    --near $(BUDGET_NEAR_PS) --output $@
	@cat $@ | head -40

# Release 1.4's part of continuous integration: synthesis at 1,000 ps and the sign-off command's
# early run on that netlist.
uoc-1ghz-ci: counter-freeze-source
	@$(R14_MAKE) synth
	signoff run signoff/$(R14).toml --early $(R14_BUILD)/synth/uoc.v --out build/signoff/$(R14)_early
endif
