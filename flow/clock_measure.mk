# CLOCK NETWORK AND HOLD MARGIN
# Clock cells, wire, insertion by root gate and the worst hold ends of a routed layout, each corner
# in a session of its own with the sign-off extraction of that corner, and the clock power of the
# power ratio's last run on the same layout. Tables go to a folder of their own, outside the
# release's build folder.
.PHONY: clock-measure clock-measure-fault
CLOCK_SIGNOFF_NAME = $(if $(filter $(BUILD),build/$(DESIGN)),$(DESIGN),$(DESIGN)_$(notdir $(BUILD)))
CLOCK_SPEF_DIR ?= build/signoff/$(CLOCK_SIGNOFF_NAME)/parasitics
CLOCK_MEASURE_DIR ?= build/measure/$(notdir $(BUILD))
CLOCK_POWER_WORK ?= $(BUILD)/power
CLOCK_HOLD_GOAL ?= 10

# Sign-off reads the sequential library without the condition on the clock gate's clock arc, so
# that shift mode clocks the gated registers too. The sessions read the same copy.
CLOCK_LIBERTY := $(CLOCK_MEASURE_DIR)/liberty
$(CLOCK_LIBERTY)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	grep -q '$(GATE_CONDITION)' $<
	sed '/^ *$(GATE_CONDITION)$$/d' $< > $@
	! grep -q '$(GATE_CONDITION)' $@

CLOCK_MEASURE_LIBS := $(foreach corner,SS FF TT,$(CLOCK_LIBERTY)/asap7sc7p5t_SEQ_RVT_$(corner)_nldm_220123.lib)

# One session: corner, mode, parts, extraction, folder. Four threads are enough for one corner.
CLOCK_ROUTER = $(subst -threads 8,-threads 4,$(ROUTER))
clock_session = MEASURE_CORNER=$(1) MEASURE_MODE=$(2) MEASURE_PARTS="$(3)" MEASURE_SPEF=$(4) MEASURE_DIR=$(5) \
    MEASURE_SDC=constraints/uoc_$(2).sdc MEASURE_LIBERTY=$(CLOCK_LIBERTY) MEASURE_WORST=20 \
    MEASURE_HOLD_GOAL=$(CLOCK_HOLD_GOAL) timeout 900 env $(CLOCK_ROUTER) scripts/clock_measure.tcl \
    > $(5)/$(1)_$(2).log 2>&1 || { tail -20 $(5)/$(1)_$(2).log; exit 1; }

clock-measure: $(CLOCK_MEASURE_LIBS)
	@mkdir -p $(CLOCK_MEASURE_DIR)
	rm -f $(CLOCK_MEASURE_DIR)/*.tsv $(CLOCK_MEASURE_DIR)/*.json
	$(call clock_session,ss,func,tree hold,$(CLOCK_SPEF_DIR)/SS.spef,$(CLOCK_MEASURE_DIR))
	$(call clock_session,ss,shift,hold,$(CLOCK_SPEF_DIR)/SS.spef,$(CLOCK_MEASURE_DIR))
	$(call clock_session,ff,func,tree hold,$(CLOCK_SPEF_DIR)/FF.spef,$(CLOCK_MEASURE_DIR))
	$(call clock_session,ff,shift,hold,$(CLOCK_SPEF_DIR)/FF.spef,$(CLOCK_MEASURE_DIR))
	$(call clock_session,tt,func,tree,$(CLOCK_SPEF_DIR)/TT.spef,$(CLOCK_MEASURE_DIR))
	python3 scripts/clock_measure.py --tables $(CLOCK_MEASURE_DIR) --power-work $(CLOCK_POWER_WORK) \
	    --hold-goal $(CLOCK_HOLD_GOAL) --output $(CLOCK_MEASURE_DIR)/clock_measure.rpt

# The measurement must fail on a missing extraction, on a tree table without its buffers, on a
# hold report that lists no check, and on a power folder without the per-instance figures.
CLOCK_FAULT_DIR := $(CLOCK_MEASURE_DIR)/fault
clock-measure-fault: $(CLOCK_MEASURE_LIBS)
	rm -rf $(CLOCK_FAULT_DIR)
	mkdir -p $(CLOCK_FAULT_DIR)/no_spef $(CLOCK_FAULT_DIR)/no_tree $(CLOCK_FAULT_DIR)/no_hold $(CLOCK_FAULT_DIR)/no_power
	! ( $(call clock_session,ss,func,tree hold,$(CLOCK_FAULT_DIR)/missing.spef,$(CLOCK_FAULT_DIR)/no_spef) )
	grep -q "no extraction" $(CLOCK_FAULT_DIR)/no_spef/ss_func.log
	test -s $(CLOCK_MEASURE_DIR)/clock_measure.rpt
	cp $(CLOCK_MEASURE_DIR)/*.tsv $(CLOCK_MEASURE_DIR)/*.json $(CLOCK_FAULT_DIR)/no_tree/
	awk -F'\t' '$$5 != "buffer"' $(CLOCK_MEASURE_DIR)/tree_ss.tsv > $(CLOCK_FAULT_DIR)/no_tree/tree_ss.tsv
	! python3 scripts/clock_measure.py --tables $(CLOCK_FAULT_DIR)/no_tree --power-work $(CLOCK_POWER_WORK) \
	    --output $(CLOCK_FAULT_DIR)/no_tree.rpt
	grep -q "^FAIL clk has no clock buffer" $(CLOCK_FAULT_DIR)/no_tree.rpt
	cp $(CLOCK_MEASURE_DIR)/*.tsv $(CLOCK_MEASURE_DIR)/*.json $(CLOCK_FAULT_DIR)/no_hold/
	printf '{"checks": [\n]\n}\n' > $(CLOCK_FAULT_DIR)/no_hold/hold_shift_ff_worst.json
	! python3 scripts/clock_measure.py --tables $(CLOCK_FAULT_DIR)/no_hold --power-work $(CLOCK_POWER_WORK) \
	    --output $(CLOCK_FAULT_DIR)/no_hold.rpt
	grep -q "^FAIL no hold check in shift at FF" $(CLOCK_FAULT_DIR)/no_hold.rpt
	cp $(CLOCK_POWER_WORK)/power_ratio.rpt $(CLOCK_FAULT_DIR)/no_power/
	! python3 scripts/clock_measure.py --tables $(CLOCK_MEASURE_DIR) --power-work $(CLOCK_FAULT_DIR)/no_power \
	    --output $(CLOCK_FAULT_DIR)/no_power.rpt
