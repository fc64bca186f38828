# RELEASE 1.2
# The flow of release 1.2 runs as an inner make with BUILD=$(R12_BUILD), after the ECO's patched
# copy of the sources is made.
.PHONY: clock-power clock-power-place clock-power-synth clock-power-ci clock-power-signoff clock-power-scripts \
        clock-power-compare clock-power-compare-fault
R12_SIGNOFF_OUT := build/signoff/$(DESIGN)_$(R12)
R12_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
ifneq ($(BUILD),$(R12_BUILD))
R12_MAKE = $(MAKE) --no-print-directory BUILD=$(R12_BUILD)

clock-power-synth: eco-source
	@$(R12_MAKE) synth

clock-power-place: eco-source
	@$(R12_MAKE) timing

clock-power: eco-source
	@$(R12_MAKE) gds

# Release 1.2's part of continuous integration: the flow through detailed placement with the
# floorplan check and its faults, and equivalence of the placed netlist.
clock-power-ci: eco-source
	@$(R12_MAKE) timing check-floorplan check-floorplan-fault equiv

# The sign-off command and the project's scripts on the release 1.2 layout, with the aims of the
# plan as limits: latest clock pin 300 ps, hold cells 7%, clock power 85% of release 1.1's.
clock-power-signoff: clock-power
	@$(R12_MAKE) committed-views
	@status=0; \
	signoff run signoff/$(DESIGN)_$(R12).toml $(R12_SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory clock-power-scripts || status=1; \
	exit $$status

# Every script runs even where one fails, so that a listed miss does not hide the others.
clock-power-scripts: eco-source
	@status=0; \
	$(R12_MAKE) -k back-end-checks scan-shift reset-check power-ratio vt-mix check-floorplan spare-check \
	    spare-check-fault clock-measure \
	    POWER_NETLIST=$(R12_BUILD)/final.v POWER_DEF=$(R12_BUILD)/final.def \
	    POWER_SPEF=$(R12_SIGNOFF_OUT)/parasitics/TT.spef SIM_NETLIST=$(R12_BUILD)/final.v || status=1; \
	$(MAKE) --no-print-directory clock-power-compare clock-power-compare-fault || status=1; \
	exit $$status

# Clock network and standard-cell power of release 1.2 against release 1.1's, each from the power
# ratio's run on its routed layout with the sign-off extraction.
CLOCK_POWER_COMPARE = python3 scripts/clock_power_compare.py --reference $(ECO_BUILD)/power/power_ratio.rpt
clock-power-compare:
	$(CLOCK_POWER_COMPARE) --layout $(R12_BUILD)/power/power_ratio.rpt --output $(R12_BUILD)/power/clock_power.rpt

# The comparison must fail with release 1.1 standing for release 1.2, and on a report cut short.
clock-power-compare-fault:
	! $(CLOCK_POWER_COMPARE) --layout $(ECO_BUILD)/power/power_ratio.rpt
	head -5 $(R12_BUILD)/power/power_ratio.rpt > $(R12_BUILD)/power/cut_short.rpt
	! $(CLOCK_POWER_COMPARE) --layout $(R12_BUILD)/power/cut_short.rpt
endif
