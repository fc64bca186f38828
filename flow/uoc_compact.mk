# RELEASE 1.5: COMPACT PART
# Release 1.3's function at 850 MHz laid out again in a smaller outline, as an inner make with
# BUILD=$(RC_BUILD), after release 1.3's patched copy of the sources is made. The stages are
# release 1.2's; the compact part's figures stand in flow/uoc_compact/settings.tcl.
.PHONY: uoc-compact uoc-compact-synth uoc-compact-place uoc-compact-trial
RC_SIGNOFF_OUT := build/signoff/$(RC)
RC_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
ifneq ($(BUILD),$(RC_BUILD))
RC_MAKE = $(MAKE) --no-print-directory BUILD=$(RC_BUILD)

uoc-compact-synth: counter-freeze-source
	@$(RC_MAKE) synth

uoc-compact-place: counter-freeze-source
	@$(RC_MAKE) timing

uoc-compact: counter-freeze-source
	@$(RC_MAKE) gds

# FLOORPLAN TRIAL
# The flow through the clock tree, then a global route alone on its database: the congestion
# report and map, timing on the global routes at SS and FF, and pictures of the placement and of
# the congestion. Detailed routing follows in the route stage only once the trial shows no
# overflow.
uoc-compact-trial: counter-freeze-source
	@$(RC_MAKE) cts picture $(RC_BUILD)/reports/trial/global_route.rpt
else
$(BUILD)/reports/trial/global_route.rpt: $(BUILD)/11_cts.odb $(RC_FLOW)/trial_route.tcl $(BACK_END) $(R12_BACK_END) \
    $(STAGE_SETTINGS)
	@mkdir -p $(@D)
	TRIAL_DIR=$(@D) $(ROUTER) $(RC_FLOW)/trial_route.tcl > $(BUILD)/logs/trial_route.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/trial_route.log; exit 1; }
	QT_QPA_PLATFORM=offscreen TRIAL_DIR=$(@D) openroad -no_init -no_splash -exit $(RC_FLOW)/trial_picture.tcl \
	    > $(BUILD)/logs/trial_picture.log 2>&1 || { tail -20 $(BUILD)/logs/trial_picture.log; exit 1; }
	@head -30 $@
endif
