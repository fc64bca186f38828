# 1.0 GHZ SPEED GRADE
# Release 1.6's function laid out at 1,000 ps, as an inner make with BUILD=$(R14_BUILD), after
# release 1.6's patched copy of the sources is made. The stages are release 1.2's; the grade's
# settings stand in flow/uoc_1ghz/settings.tcl.
.PHONY: uoc-1ghz uoc-1ghz-synth uoc-1ghz-place uoc-1ghz-budget uoc-1ghz-ci
R14_SIGNOFF_OUT := build/signoff/$(R14)
R14_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
ifneq ($(BUILD),$(R14_BUILD))
R14_MAKE = $(MAKE) --no-print-directory BUILD=$(R14_BUILD)

uoc-1ghz-synth: crossing-reset-source
	@$(R14_MAKE) synth

uoc-1ghz-place: crossing-reset-source
	@$(R14_MAKE) timing

uoc-1ghz: crossing-reset-source
	@$(R14_MAKE) gds

# BUDGET
# The 850 MHz part's routed database timed with the 1.0 GHz constraints, func and shift, at SS and FF,
# and the failing and near ends sorted into classes. The report is the grade's budget. The same
# recipe times the 1.0 GHz part's own routed database (uoc-1ghz-classes), so that each class of the
# budget can be read after the layout with the same rules.
BUDGET_DIR := build/$(R14)_budget
CLASSES_DIR := build/$(R14)_classes
BUDGET_NEAR_PS := 100
# $(call budget_run,database folder,make target)
define budget_run
	@mkdir -p $(@D)
	@for mode in func shift; do \
	    BUDGET_MODE=$$mode BUDGET_OUT=$(@D) BUDGET_NEAR=$(BUDGET_NEAR_PS) BUDGET_DATABASE=$(1) \
	    BUILD_DIR=$(1) UOC_GRADE=1ghz $(subst -threads 8,-threads 4,$(ROUTER)) flow/uoc_1ghz/budget.tcl \
	        > $(@D)/budget_$$mode.log 2>&1 || { tail -20 $(@D)/budget_$$mode.log; exit 1; }; \
	done
	python3 scripts/budget.py $(@D)/paths_func_ss_max.rpt $(@D)/paths_func_ss_min.rpt \
	    $(@D)/paths_func_ff_min.rpt $(@D)/paths_shift_ss_max.rpt $(@D)/paths_shift_ss_min.rpt \
	    $(@D)/paths_shift_ff_min.rpt --summary $(@D)/summary_func.txt --summary $(@D)/summary_shift.txt \
	    --near $(BUDGET_NEAR_PS) --target $(2) --output $@
	@cat $@ | head -40
endef
BUDGET_INPUTS := flow/uoc_1ghz/budget.tcl scripts/budget.py constraints/uoc_func.sdc constraints/uoc_shift.sdc \
    constraints/uoc_grades.tcl
uoc-1ghz-budget: $(BUDGET_DIR)/budget.txt
$(BUDGET_DIR)/budget.txt: $(R16_BUILD)/final.odb $(BUDGET_INPUTS)
	$(call budget_run,$(R16_BUILD),uoc-1ghz-budget)

.PHONY: uoc-1ghz-classes
uoc-1ghz-classes: $(CLASSES_DIR)/budget.txt
$(CLASSES_DIR)/budget.txt: $(R14_BUILD)/final.odb $(BUDGET_INPUTS)
	$(call budget_run,$(R14_BUILD),uoc-1ghz-classes)

# The 1.0 GHz part's share of continuous integration: synthesis at 1,000 ps and the sign-off command's
# early run on that netlist.
uoc-1ghz-ci: crossing-reset-source
	@$(R14_MAKE) synth
	signoff run signoff/$(R14).toml --early $(R14_BUILD)/synth/uoc.v --out build/ci/signoff-r14-early

# SIGN-OFF OF THE 1.0 GHZ PART
# The sign-off command after the committed views are rebuilt, then every project script on the
# 1.0 GHz layout, each run even where one fails: clock report and hold area at the specification's
# limits, scan shift through every chain, the patched four-state reset check on RTL and netlist,
# the power ratio at 1.0 GHz, the Vt mix, the floorplan check with its faults, the gate check on
# the patched RTL and the spare check with release 1.1's change in reach.
.PHONY: uoc-1ghz-signoff uoc-1ghz-scripts
# The timing models that [[rebuilt]] holds are built from the sign-off extraction, so a run of the
# parasitics check alone, in a folder of its own, comes first and gives them their SPEF.
R14_PARASITICS_OUT := build/signoff/$(R14)_parasitics
uoc-1ghz-signoff: uoc-1ghz
	@$(R14_MAKE) committed-views
	signoff run signoff/$(R14).toml --only parasitics --out $(R14_PARASITICS_OUT)
	@$(R14_MAKE) VIEWS_SIGNOFF_OUT=$(R14_PARASITICS_OUT) \
	    $(addprefix $(R14_BUILD)/views/,$(filter %.lib,$(PART_VIEWS)))
	@status=0; \
	signoff run signoff/$(R14).toml $(R14_SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory uoc-1ghz-scripts || status=1; \
	exit $$status

uoc-1ghz-scripts: crossing-reset-source
	@status=0; \
	$(R14_MAKE) -k back-end-checks back-end-checks-fault scan-shift reset-check power-ratio vt-mix check-floorplan \
	    check-floorplan-fault spare-check spare-check-fault \
	    RTL_FILES="$(R16_RTL)" RESET_TB=$(R16_SOURCE)/tb/reset_check_tb.sv \
	    POWER_NETLIST=$(R14_BUILD)/final.v POWER_DEF=$(R14_BUILD)/final.def \
	    POWER_SPEF=$(R14_SIGNOFF_OUT)/parasitics/TT.spef SIM_NETLIST=$(R14_BUILD)/final.v || status=1; \
	$(MAKE) --no-print-directory -k crossing-reset-gate-check || status=1; \
	exit $$status
endif
