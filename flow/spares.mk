# SPARE CELLS
# Release 1.2 places groups of spare cells on a grid between global and detailed placement. The
# check reads the routed layout: every group whole, tied off and at its grid point, and release
# 1.1's ECO coverable from the spares near the registers that it changed.
.PHONY: spare-check spare-check-fault spare-demand
SPARE_SETTINGS := flow/settings.tcl flow/clock_power/settings.tcl flow/clock_power/settings_spares.tcl
SPARE_DEMAND := flow/clock_power/spare_demand.tsv
SPARE_DEF ?= $(BUILD)/final.def
SPARE_CHECK = python3 scripts/check_spares.py $(addprefix --lef ,$(LAYOUT_LEFS)) \
    $(addprefix --settings ,$(SPARE_SETTINGS)) --demand $(SPARE_DEMAND)

ifeq ($(DETAIL_FROM),9_spares)
$(STAMPS)/spares.sum: flow/clock_power/settings_spares.tcl
endif

# The compact part's grid and group come last, from its own settings.
ifeq ($(BUILD),$(RC_BUILD))
SPARE_SETTINGS += $(RC_FLOW)/settings.tcl
$(STAMPS)/spares.sum: $(RC_FLOW)/settings.tcl
endif

spare-check: $(SPARE_DEF)
	$(SPARE_CHECK) --def $<

# Cells of release 1.1's ECO by class and by the registers they feed, from its edit script.
spare-demand: $(ECO_BUILD)/eco/edits.tcl
	python3 scripts/spare_demand.py --edits $< --output $(SPARE_DEMAND)

# The check must fail on a copy of the layout without its first group, and on a copy where one
# spare output drives a signal net, each for that reason.
SPARE_FAULT := $(BUILD)/spares_fault
spare-check-fault: $(SPARE_DEF)
	@mkdir -p $(SPARE_FAULT)
	group=$$(grep -m1 -o '^ *- spare_[0-9]*_[0-9]*_' $< | sed 's/^ *- //'); test -n "$$group" \
	    && awk -v group="$$group" '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	        !(inside && index($$0, "- " group) > 0)' $< > $(SPARE_FAULT)/no_group.def \
	    && awk -v pin="( $${group}nand2_0 Y )" '/^NETS/ { nets = 1 } \
	        nets == 1 && /^ *- / && !/^ *- (spare_|VDD|VSS)/ { sub(/^ *- [^ ]+/, "& " pin); nets = 2 } { print }' \
	        $< > $(SPARE_FAULT)/output_used.def \
	    && { $(SPARE_CHECK) --def $(SPARE_FAULT)/no_group.def > $(SPARE_FAULT)/no_group.log; test $$? -eq 1; } \
	    && grep "group .* is missing" $(SPARE_FAULT)/no_group.log \
	    && { $(SPARE_CHECK) --def $(SPARE_FAULT)/output_used.def > $(SPARE_FAULT)/output_used.log; test $$? -eq 1; } \
	    && grep "$${group}nand2_0/Y drives net" $(SPARE_FAULT)/output_used.log
