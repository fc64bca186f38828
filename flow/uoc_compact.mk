# COMPACT PART
# Release 1.6's function at 850 MHz laid out in a smaller outline, as an inner make with
# BUILD=$(RC_BUILD), after release 1.6's patched copy of the sources is made. The stages are
# release 1.2's; the compact part's figures stand in flow/uoc_compact/settings.tcl.
.PHONY: uoc-compact uoc-compact-synth uoc-compact-place uoc-compact-trial
RC_SIGNOFF_OUT := build/signoff/$(RC)
RC_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
ifneq ($(BUILD),$(RC_BUILD))
RC_MAKE = $(MAKE) --no-print-directory BUILD=$(RC_BUILD)

uoc-compact-synth: crossing-reset-source
	@$(RC_MAKE) synth

uoc-compact-place: crossing-reset-source
	@$(RC_MAKE) timing

uoc-compact: crossing-reset-source
	@$(RC_MAKE) gds

# The compact part's share of continuous integration: the flow through detailed placement with the
# floorplan check and its faults, and equivalence of the placed netlist.
.PHONY: uoc-compact-ci uoc-compact-signoff uoc-compact-scripts
uoc-compact-ci: crossing-reset-source
	@$(RC_MAKE) timing check-floorplan check-floorplan-fault equiv

# SIGN-OFF OF THE COMPACT PART
# The parasitics check alone first, in a folder of its own, since the timing models that
# [[rebuilt]] holds are built from its extraction. Then the whole sign-off run and every project
# script on the compact layout, each run even where one fails. The gate check of release 1.6's
# RTL writes to a folder of its own, since make signoff runs the 850 MHz part's beside it.
RC_PARASITICS_OUT := build/signoff/$(RC)_parasitics
uoc-compact-signoff: uoc-compact
	@$(RC_MAKE) committed-views
	signoff run signoff/$(RC).toml --only parasitics --out $(RC_PARASITICS_OUT)
	@$(RC_MAKE) VIEWS_SIGNOFF_OUT=$(RC_PARASITICS_OUT) \
	    $(addprefix $(RC_BUILD)/views/,$(filter %.lib,$(PART_VIEWS)))
	@status=0; \
	signoff run signoff/$(RC).toml $(RC_SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory uoc-compact-scripts || status=1; \
	exit $$status

uoc-compact-scripts: crossing-reset-source
	@status=0; \
	$(RC_MAKE) -k back-end-checks back-end-checks-fault scan-shift reset-check power-ratio vt-mix check-floorplan \
	    check-floorplan-fault spare-check spare-check-fault \
	    RTL_FILES="$(R16_RTL)" RESET_TB=$(R16_SOURCE)/tb/reset_check_tb.sv \
	    POWER_NETLIST=$(RC_BUILD)/final.v POWER_DEF=$(RC_BUILD)/final.def \
	    POWER_SPEF=$(RC_SIGNOFF_OUT)/parasitics/TT.spef SIM_NETLIST=$(RC_BUILD)/final.v || status=1; \
	$(MAKE) --no-print-directory -k crossing-reset-gate-check GATE_DIR=$(RC_BUILD)/gatechk || status=1; \
	exit $$status

# CORRELATION
# The route stage's own worst ends set beside sessions of their own on the routed database: a
# fresh one, one that reads the constraints after extraction, and one corner a session with the
# router's extraction and with the sign-off run's (runs/correlation_compact.rst).
.PHONY: uoc-compact-correlation
RC_CORRELATION := $(RC_BUILD)/correlation
RC_CORRELATION_RUN = CORRELATION_OUTPUT=$(RC_CORRELATION)/$(1).tsv CORRELATION_SESSION=$(1) CORRELATION_CORNERS="$(2)" \
    CORRELATION_ORDER=$(3) CORRELATION_PARASITICS=$(4) CORRELATION_SDC=$(5) BUILD_DIR=$(RC_BUILD) \
    GRADE_SETTINGS=$(RC_FLOW)/settings.tcl RELEASE_HOOKS=tools/clock_power_hooks.tcl $(subst -threads 8,-threads 2,$(ROUTER)) \
    scripts/correlation.tcl > $(RC_CORRELATION)/$(1).log 2>&1 || { tail -20 $(RC_CORRELATION)/$(1).log; exit 1; }
uoc-compact-correlation: uoc-compact
	test -f $(RC_SIGNOFF_OUT)/parasitics/SS.spef -a -f $(RC_SIGNOFF_OUT)/parasitics/FF.spef
	@mkdir -p $(RC_CORRELATION)
	cp $(RC_BUILD)/reports/timing_ends.tsv $(RC_CORRELATION)/flow.tsv
	$(call RC_CORRELATION_RUN,fresh,ss ff,before,extracted,constraints/uoc_flow.sdc)
	$(call RC_CORRELATION_RUN,rebased,ss ff,after,extracted,constraints/uoc_flow.sdc)
	$(call RC_CORRELATION_RUN,router_ss,ss,after,extracted,constraints/uoc_func.sdc)
	$(call RC_CORRELATION_RUN,router_ff,ff,after,extracted,constraints/uoc_func.sdc)
	$(call RC_CORRELATION_RUN,signoff_ss,ss,after,$(RC_SIGNOFF_OUT)/parasitics,constraints/uoc_func.sdc)
	$(call RC_CORRELATION_RUN,signoff_ff,ff,after,$(RC_SIGNOFF_OUT)/parasitics,constraints/uoc_func.sdc)
	python3 scripts/correlation_table.py --session flow=$(RC_CORRELATION)/flow.tsv --session fresh=$(RC_CORRELATION)/fresh.tsv \
	    --session rebased=$(RC_CORRELATION)/rebased.tsv \
	    --session router=$(RC_CORRELATION)/router_ss.tsv,$(RC_CORRELATION)/router_ff.tsv \
	    --session signoff=$(RC_CORRELATION)/signoff_ss.tsv,$(RC_CORRELATION)/signoff_ff.tsv \
	    --pair flow:fresh --pair flow:rebased --pair rebased:router --pair router:signoff --pair flow:signoff \
	    --output $(RC_CORRELATION)/table.rst > /dev/null

# FLOORPLAN TRIAL
# The flow through the clock tree, then a global route alone on its database: the congestion
# report and a map of it from the route guides, timing on the global routes at SS and FF, and the
# placement picture. Detailed routing follows in the route stage only once the trial shows no
# overflow.
uoc-compact-trial: crossing-reset-source
	@$(RC_MAKE) cts picture $(RC_BUILD)/reports/trial/global_route.rpt
else
$(BUILD)/reports/trial/global_route.rpt: $(BUILD)/11_cts.odb $(RC_FLOW)/trial_route.tcl scripts/congestion_map.py $(BACK_END) $(R12_BACK_END) \
    $(STAGE_SETTINGS)
	@mkdir -p $(@D)
	TRIAL_DIR=$(@D) $(ROUTER) $(RC_FLOW)/trial_route.tcl > $(BUILD)/logs/trial_route.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/trial_route.log; exit 1; }
	python3 scripts/congestion_map.py --guides $(@D)/route.guide --def $(BUILD)/11_cts.def \
	    --map $(@D)/congestion.png --output $(@D)/congestion_map.txt
	@head -30 $@
endif
