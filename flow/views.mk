# HAND-OFF VIEWS
# Every view of the routed block that chip integration reads, built from the routed database into
# $(BUILD)/views. The LEF, the pin order and the clock report are copied to views/ by
# make views-update, and the sign-off command holds those copies to the rebuilt ones.
.PHONY: committed-views views views-update views-check views-fault views-sweep block-views block-views-update block-views-check \
    block-views-fault block-views-sweep
VIEWS := $(BUILD)/views
VIEWS_WORK := $(BUILD)/views_work
VIEW_CORNERS := ss ff
VIEW_MODES := func shift
VIEWS_SIGNOFF_OUT ?= build/signoff/$(DESIGN)$(if $(filter $(BUILD),$(ECO_BUILD)),_$(ECO))$(if $(filter $(BUILD),$(R12_BUILD)),_$(R12))$(if \
    $(filter $(BUILD),$(R13_BUILD)),_$(R13))$(if $(filter $(BUILD),$(R16_BUILD)),_$(R16))$(if $(filter $(BUILD),$(R14_BUILD)),_1ghz)$(if \
    $(filter $(BUILD),$(RC_BUILD)),_compact)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
COMMITTED_VIEWS := $(DESIGN).lef $(DESIGN)_pins.txt $(DESIGN)_clock.rpt
# The 1.0 GHz part shares the LEF and pin order with the 850 MHz part, and keeps its clock report
# and timing models in a folder of its own.
PART_VIEWS := $(DESIGN)_clock.rpt $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib $(DESIGN)_shift_$(corner).lib)
PART_FOLDER := views/$(R14)
# The compact part has an outline and pins of its own, so its LEF and pin order stand beside its
# clock report and timing models in views/uoc_compact. It never writes the shared pair.
COMPACT_VIEWS := $(DESIGN).lef $(DESIGN)_pins.txt $(PART_VIEWS)
COMPACT_FOLDER := views/$(RC)

# Views are written with four threads, so that they repeat exactly beside other runs.
VIEWS_ROUTER = $(subst -threads 8,-threads 4,$(ROUTER))

# The compact part's views write nothing into its layout folder, so their logs stand in the
# views' work folder.
VIEWS_LOGS := $(if $(filter $(BUILD),$(RC_BUILD)),$(VIEWS_WORK)/logs,$(BUILD)/logs)

define views_run
	@mkdir -p $(VIEWS) $(VIEWS_WORK) $(VIEWS_LOGS)
	VIEWS_DIR=$(VIEWS) VIEWS_WORK=$(VIEWS_WORK) $(2) $(VIEWS_ROUTER) flow/views/$(1).tcl > $(VIEWS_LOGS)/views_$(1)$(3).log 2>&1 \
	    || { tail -20 $(VIEWS_LOGS)/views_$(1)$(3).log; exit 1; }
endef

VIEW_FILES := $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_pins.txt \
    $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_physical.v \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_shift_$(corner).lib \
        $(VIEWS)/$(DESIGN)_$(corner).spef $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode)_$(corner).sdc)) \
    $(VIEWS)/$(DESIGN)_clock.rpt
block-views: $(VIEW_FILES)

# The views of a release come from its layout. make views builds the three parts of release 1.6
# that are handed off: the 850 MHz part, the 1.0 GHz part and the compact part. VIEWS_FROM names
# one layout instead: build/crossing_reset, build/uoc_1ghz, build/uoc_compact, build/clock_power
# for release 1.2, build/defeature for release 1.1 or build/uoc for release 1.0.
ifdef VIEWS_FROM
VIEWS_PARTS := $(VIEWS_FROM)
else
VIEWS_PARTS := $(R16_BUILD) $(R14_BUILD) $(RC_BUILD)
endif
ifneq ($(filter $(BUILD),$(VIEWS_PARTS)),)
views views-update views-check views-fault views-sweep: %: block-%
else
views views-update views-check views-fault views-sweep:
	@for part in $(VIEWS_PARTS); do $(MAKE) --no-print-directory $@ BUILD=$$part || exit 1; done
endif

# The reference arrivals are kept with the other work files.
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/clock_$(corner).tsv)

ifeq ($(BUILD),$(R14_BUILD))
block-views-update: block-views
	cmp $(VIEWS)/$(DESIGN).lef views/$(DESIGN).lef
	cmp $(VIEWS)/$(DESIGN)_pins.txt views/$(DESIGN)_pins.txt
	@mkdir -p $(PART_FOLDER)
	cp $(addprefix $(VIEWS)/,$(PART_VIEWS)) $(PART_FOLDER)/
else ifeq ($(BUILD),$(RC_BUILD))
block-views-update: block-views
	@mkdir -p $(COMPACT_FOLDER)
	cp $(addprefix $(VIEWS)/,$(COMPACT_VIEWS)) $(COMPACT_FOLDER)/
else
block-views-update: block-views
	cp $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS)) views/
endif

# The sign-off command compares the committed views with the ones built here. It needs only those,
# since the parasitics and the models are built from its own extraction after it has run.
committed-views: $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS))

# LAYOUT
$(VIEWS)/$(DESIGN).gds: $(BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN).lef: $(BUILD)/final.odb flow/views/lef.tcl scripts/lef_abstract.py
	$(call views_run,lef)
	python3 scripts/lef_abstract.py $(VIEWS_WORK)/abstract.lef --tech $(TECH_LEF) --output $@

$(VIEWS)/$(DESIGN)_pins.txt: $(BUILD)/final.def scripts/pin_order.py
	@mkdir -p $(@D)
	python3 scripts/pin_order.py $< --output $@

# NETLISTS
$(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_physical.v &: $(BUILD)/final.odb flow/views/netlist.tcl
	$(call views_run,netlist)

# PARASITICS
# The SPEF views are the sign-off run's extraction, taken only from a run that read this build's
# routed DEF. The router's own extraction stays a work file, for comparison.
define signoff_spef
$(VIEWS)/$(DESIGN)_$(1).spef: $(BUILD)/final.def scripts/spef_source.py \
    $(wildcard $(VIEWS_SIGNOFF_OUT)/report.json $(VIEWS_SIGNOFF_OUT)/parasitics/$(2).spef)
	@mkdir -p $$(@D)
	python3 scripts/spef_source.py --def $(BUILD)/final.def --signoff $(VIEWS_SIGNOFF_OUT) --corner $(2) --output $$@
endef
$(eval $(call signoff_spef,ss,SS))
$(eval $(call signoff_spef,ff,FF))

$(VIEWS_WORK)/router_%.spef: $(BUILD)/final.odb flow/views/spef.tcl flow/settings.tcl
	$(call views_run,spef,VIEWS_CORNER=$*,_$*)

$(VIEWS_WORK)/spef_compare.txt: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef \
    $(VIEWS_WORK)/router_$(corner).spef) scripts/spef_compare.py
	python3 scripts/spef_compare.py $(foreach corner,$(VIEW_CORNERS),\
	    --pair $(corner) $(VIEWS)/$(DESIGN)_$(corner).spef $(VIEWS_WORK)/router_$(corner).spef) --output $@

# TIMING MODELS
# One session for each corner, mode and view. The model's constraints are the project's without
# the driving cells, and the standalone constraints take the port budgets from the reference
# registers' arrivals at their corner.
$(VIEWS_WORK)/model_%.sdc: constraints/uoc_%.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	! grep -q set_driving_cell $@

# OpenSTA passes no clock through the kit's clock gate while its test enable is held high, which
# leaves every gated register untimed in shift mode. The shift sessions read a copy of the
# sequential library without the condition on the gate's clock arc.
GATE_CONDITION := when : "(ENA) + (!ENA \* SE)";
SHIFT_LIBS := $(foreach corner,SS FF,$(VIEWS_WORK)/liberty/asap7sc7p5t_SEQ_RVT_$(corner)_nldm_220123.lib)
$(VIEWS_WORK)/liberty/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	grep -q '$(GATE_CONDITION)' $<
	sed '/^ *$(GATE_CONDITION)$$/d' $< > $@
	! grep -q '$(GATE_CONDITION)' $@

# The models' first line, which names the program that wrote them, becomes the project's own.
LIBERTY_HEADER = sed -i '1s|^/\* generated-by: .*\*/$$|/* Generated by make views from the routed layout of $(DESIGN); do not edit. */|' $@ \
    && head -1 $@ | grep -q '^/\* Generated by make views'
$(VIEWS_WORK)/raw_$(DESIGN)_%.lib: $(VIEWS)/$(DESIGN)_%.spef $(VIEWS_WORK)/model_func.sdc flow/views/model.tcl $(FLOW_COMMON) \
    $(BACK_END)
	$(call views_run,model,VIEWS_CORNER=$* VIEWS_MODE=func,_func_$*)
	$(LIBERTY_HEADER)

$(VIEWS_WORK)/raw_$(DESIGN)_shift_%.lib: $(VIEWS)/$(DESIGN)_%.spef $(VIEWS_WORK)/model_shift.sdc $(SHIFT_LIBS) \
    flow/views/model.tcl $(FLOW_COMMON) $(BACK_END)
	$(call views_run,model,VIEWS_CORNER=$* VIEWS_MODE=shift,_shift_$*)
	$(LIBERTY_HEADER)

# SETUP MARGINS OF THE MODELS
# The model writer times each input's setup check with the slews of that input's own path, where
# flat timing takes at every gate the worst slew of all its inputs. A part whose model comes out
# optimistic at an input carries a setup margin there, from the table that make views-check
# derives (views/README.rst). A part without a table takes its raw models unchanged.
MODEL_MARGINS := $(if $(filter $(BUILD),$(RC_BUILD)),$(RC_FLOW)/model_margins.tsv)
$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS_WORK)/raw_$(DESIGN)_%.lib $(MODEL_MARGINS) scripts/model_margins.py
	python3 scripts/model_margins.py apply --lib $< $(addprefix --margins ,$(MODEL_MARGINS)) --mode func --corner $* \
	    --output $@

$(VIEWS)/$(DESIGN)_shift_%.lib: $(VIEWS_WORK)/raw_$(DESIGN)_shift_%.lib $(MODEL_MARGINS) scripts/model_margins.py
	python3 scripts/model_margins.py apply --lib $< $(addprefix --margins ,$(MODEL_MARGINS)) --mode shift --corner $* \
	    --output $@

# The reference registers are the sign-off run's, from its effective constraints.
$(VIEWS_WORK)/clock_%.tsv: $(VIEWS)/$(DESIGN)_%.spef flow/views/arrivals.tcl $(FLOW_COMMON) $(BACK_END) \
    $(wildcard $(VIEWS_SIGNOFF_OUT)/report.json)
	$(call views_run,arrivals,VIEWS_CORNER=$* VIEWS_SIGNOFF_OUT=$(VIEWS_SIGNOFF_OUT),_$*)

$(VIEWS)/$(DESIGN)_func_%.sdc: constraints/uoc_func.sdc $(VIEWS_WORK)/clock_%.tsv scripts/standalone_sdc.py
	python3 scripts/standalone_sdc.py $< --arrivals $(VIEWS_WORK)/clock_$*.tsv --mode functional --output $@

$(VIEWS)/$(DESIGN)_shift_%.sdc: constraints/uoc_shift.sdc $(VIEWS_WORK)/clock_%.tsv scripts/standalone_sdc.py
	python3 scripts/standalone_sdc.py $< --arrivals $(VIEWS_WORK)/clock_$*.tsv --mode shift --output $@

# CLOCK REPORT
# The arrivals report is the one of make clock-report, with the specification's limits as its
# defaults. It fails while a clock target is missed, and is taken whatever its verdict, as long as
# it was written to the end.
$(VIEWS_WORK)/clock_tree.tsv: $(BUILD)/final.odb flow/views/clock_tree.tcl
	$(call views_run,clock_tree)

# The compact part's arrivals are taken again in the views' work folder by the same script, so
# that its views read nothing of the layout folder but final.*.
ifeq ($(BUILD),$(RC_BUILD))
VIEWS_ARRIVALS := $(VIEWS_WORK)/clock_arrivals.tsv
$(VIEWS_ARRIVALS): $(BUILD)/final.odb scripts/clock_arrivals.tcl $(FLOW_COMMON) $(BACK_END)
	@mkdir -p $(@D) $(VIEWS_LOGS)
	CLOCK_STAGE=final CLOCK_PARASITICS=extracted CLOCK_ARRIVALS=$@ $(VIEWS_ROUTER) scripts/clock_arrivals.tcl \
	    > $(VIEWS_LOGS)/views_clock_arrivals.log 2>&1 || { tail -20 $(VIEWS_LOGS)/views_clock_arrivals.log; exit 1; }
else
VIEWS_ARRIVALS := $(BUILD)/reports/clock_arrivals.tsv
endif

$(VIEWS_WORK)/clock_arrivals.rpt: $(VIEWS_ARRIVALS) scripts/clock_report.py
	@mkdir -p $(@D)
	rm -f $@
	-python3 scripts/clock_report.py $< $(addprefix --macro-lib ,$(MACRO_LIBS)) --output $@ > /dev/null

$(VIEWS)/$(DESIGN)_clock.rpt: $(VIEWS_WORK)/clock_arrivals.rpt $(VIEWS_WORK)/clock_tree.tsv scripts/clock_tree.py \
    constraints/uoc_func.sdc constraints/uoc_shift.sdc
	python3 scripts/clock_tree.py --arrivals-report $< --tree $(VIEWS_WORK)/clock_tree.tsv \
	    --sdc constraints/uoc_func.sdc --sdc constraints/uoc_shift.sdc --design $(DESIGN) --output $@

# VIEWS CHECK
# A test top places the block from its LEF and Liberty model alone, joins its supply pins and
# times it with the standalone constraints, in each mode. Its port slacks are held to flat timing
# of the routed netlist with its parasitics, under the standalone constraints and under the
# project's own. The GDS is read back against the LEF, and the handed-over parasitics are compared
# with the router's. Run once for the record, outside continuous integration.
VIEWS_CHECK := $(BUILD)/views_check
OPENROAD_CHECK := openroad -no_init -no_splash -exit -threads 1
STA_CHECK := sta -no_splash -exit -threads 1
CHECK_SCRIPTS := flow/views_check/ports.tcl flow/settings.tcl flow/settings_back.tcl
CHECK_RUN = VIEWS_DIR=$(VIEWS) VIEWS_WORK=$(VIEWS_WORK) CHECK_DIR=$(VIEWS_CHECK) \
    CHECK_MODE=$(word 1,$(subst _, ,$(1))) CHECK_CORNER=$(word 2,$(subst _, ,$(1)))
CHECK_CASES := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))

$(VIEWS_CHECK)/top_%.tsv: $(VIEW_FILES) flow/views_check/top.tcl $(CHECK_SCRIPTS)
	@mkdir -p $(@D)
	$(call CHECK_RUN,$*) $(OPENROAD_CHECK) flow/views_check/top.tcl > $(VIEWS_CHECK)/top_$*.log 2>&1 \
	    || { tail -20 $(VIEWS_CHECK)/top_$*.log; exit 1; }
	@grep "^views check:" $(VIEWS_CHECK)/top_$*.log

$(VIEWS_CHECK)/flat_standalone_%.tsv $(VIEWS_CHECK)/flat_project_%.tsv: $(VIEW_FILES) $(SHIFT_LIBS) flow/views_check/flat.tcl \
    $(CHECK_SCRIPTS)
	@mkdir -p $(@D)
	for constraints in standalone project; do \
	    $(call CHECK_RUN,$*) CHECK_CONSTRAINTS=$$constraints $(STA_CHECK) flow/views_check/flat.tcl \
	        > $(VIEWS_CHECK)/flat_$${constraints}_$*.log 2>&1 || { tail -20 $(VIEWS_CHECK)/flat_$${constraints}_$*.log; exit 1; }; \
	done

# MODEL MARGINS
# Every input's setup slack, flat and at a top that holds the raw model alone, with every input
# at each index slew of the model's tables and the clocks at 20 ps. The margin of an input is the
# model's worst excess over flat timing, rounded up to 0.1 ps, where it exceeds 0.5 ps. The
# derived table must equal the part's committed one, and a part without one must need none.
MARGIN_SLEWS := 0 5 10 20 40 80 160 319
MARGIN_SWEEPS := $(foreach side,flat model,$(foreach case,$(CHECK_CASES),$(VIEWS_CHECK)/margin_$(side)_$(case).tsv))
.SECONDARY: $(foreach case,$(CHECK_CASES),$(VIEWS_WORK)/raw_$(DESIGN)_$(subst func_,,$(case)).lib)
define margin_sweep
$(VIEWS_CHECK)/margin_$(1)_$(2).tsv: $(VIEW_FILES) $(VIEWS_WORK)/raw_$(DESIGN)_$(subst func_,,$(2)).lib $(SHIFT_LIBS) \
    flow/views_check/margins.tcl flow/settings.tcl flow/settings_back.tcl
	@mkdir -p $$(@D)
	$$(call CHECK_RUN,$(2)) MARGIN_SIDE=$(1) MARGIN_SLEWS="$(MARGIN_SLEWS)" MARGIN_CLOCK_SLEW=20 $(STA_CHECK) \
	    flow/views_check/margins.tcl > $(VIEWS_CHECK)/margin_$(1)_$(2).log 2>&1 || { tail -20 $(VIEWS_CHECK)/margin_$(1)_$(2).log; exit 1; }
endef
$(foreach side,flat model,$(foreach case,$(CHECK_CASES),$(eval $(call margin_sweep,$(side),$(case)))))

$(VIEWS_CHECK)/model_margins.tsv: $(MARGIN_SWEEPS) scripts/model_margins.py
	python3 scripts/model_margins.py derive $(foreach case,$(CHECK_CASES),--flat $(VIEWS_CHECK)/margin_flat_$(case).tsv \
	    --model $(VIEWS_CHECK)/margin_model_$(case).tsv) --output $@

# SLEW SWEEP
# For the record alone: the setup slack of a few inputs, flat and against the raw model at the
# test top, with the clock's slew swept at a fixed data slew and the other way round, and flat
# once more with each gate on the input's worst path passing only that path's slews.
SWEEP_PORTS ?= fill_valid fill_ops[0]
block-views-sweep: $(VIEWS_CHECK)/top_func_ss.tsv $(VIEWS_WORK)/raw_$(DESIGN)_ss.lib flow/views_check/slew_sweep.tcl \
    flow/views_check/own_slews.tcl
	for side in flat model; do for pin in clock data; do \
	    $(call CHECK_RUN,func_ss) SWEEP_SIDE=$$side SWEEP_PIN=$$pin FIXED_SLEW=12.5 SWEEP_PORTS="$(SWEEP_PORTS)" \
	        SWEEP_SLEWS="0 5 10 20 40 80 160" $(STA_CHECK) flow/views_check/slew_sweep.tcl \
	        > $(VIEWS_CHECK)/sweep_$${side}_$$pin.log 2>&1 || { tail -20 $(VIEWS_CHECK)/sweep_$${side}_$$pin.log; exit 1; }; \
	done; done
	$(call CHECK_RUN,func_ss) SWEEP_PORTS="$(SWEEP_PORTS)" $(STA_CHECK) flow/views_check/own_slews.tcl \
	    > $(VIEWS_CHECK)/own_slews.log 2>&1 || { tail -20 $(VIEWS_CHECK)/own_slews.log; exit 1; }
	paste $(VIEWS_CHECK)/sweep_flat_clock_ss.tsv $(VIEWS_CHECK)/sweep_model_clock_ss.tsv
	paste $(VIEWS_CHECK)/sweep_flat_data_ss.tsv $(VIEWS_CHECK)/sweep_model_data_ss.tsv
	cat $(VIEWS_CHECK)/own_slews_ss.tsv

# The standalone constraints and the project's own count the budgets from the same reference
# register, the sign-off run's, and are held within 3 ps of each other.
block-views-check: block-views $(VIEWS_WORK)/spef_compare.txt $(foreach case,$(CHECK_CASES),$(VIEWS_CHECK)/top_$(case).tsv \
    $(VIEWS_CHECK)/flat_standalone_$(case).tsv $(VIEWS_CHECK)/flat_project_$(case).tsv) $(VIEWS_CHECK)/model_margins.tsv
	python3 scripts/model_margins.py check --derived $(VIEWS_CHECK)/model_margins.tsv $(addprefix --committed ,$(MODEL_MARGINS))
	python3 flow/views_check/gds_check.py $(VIEWS)/$(DESIGN).gds --lef $(VIEWS)/$(DESIGN).lef \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt
	for mode in $(VIEW_MODES); do \
	    python3 flow/views_check/compare.py $(foreach corner,$(VIEW_CORNERS),--model $(VIEWS_CHECK)/top_$${mode}_$(corner).tsv \
	        --flat $(VIEWS_CHECK)/flat_standalone_$${mode}_$(corner).tsv --project $(VIEWS_CHECK)/flat_project_$${mode}_$(corner).tsv) \
	        --resolution 3.0 --output $(VIEWS_CHECK)/compare_$${mode}.rst || exit 1; \
	done

# Each script must fail on a damaged input: an abstract with its supply off the top layer, constraints
# with a budget it cannot resolve, an arrivals report cut short, a LEF with a pin moved, the FF
# model's slacks held to flat timing at SS, a sign-off report of another layout, a sign-off
# folder without its extraction, a margin table with a margin that no input needs, and sign-off
# constraints that count from a register the layout lacks.
VIEWS_FAULT := $(BUILD)/views_fault
FAULT_SAYS = > $(VIEWS_FAULT)/$(1).log 2>&1; test $$? -eq 1 && grep -F '$(2)' $(VIEWS_FAULT)/$(1).log

block-views-fault: block-views-check
	@mkdir -p $(VIEWS_FAULT)
	awk '/PIN VDD/{power=1} power && /LAYER M9/{sub(/M9/, "M8"); power=0} {print}' $(VIEWS_WORK)/abstract.lef \
	    > $(VIEWS_FAULT)/abstract.lef
	python3 scripts/lef_abstract.py $(VIEWS_FAULT)/abstract.lef --tech $(TECH_LEF) --output $(VIEWS_FAULT)/uoc.lef \
	    $(call FAULT_SAYS,lef,VDD is on M8)
	{ cat constraints/uoc_func.sdc; echo 'set_max_delay {*}$$core 900 -to [get_ports rsp_hit]'; } > $(VIEWS_FAULT)/func.sdc
	python3 scripts/standalone_sdc.py $(VIEWS_FAULT)/func.sdc --arrivals $(VIEWS_WORK)/clock_ss.tsv --mode functional \
	    --output $(VIEWS_FAULT)/func_ss.sdc $(call FAULT_SAYS,sdc,cannot resolve)
	head -5 $(VIEWS_WORK)/clock_arrivals.rpt > $(VIEWS_FAULT)/clock_arrivals.rpt
	python3 scripts/clock_tree.py --arrivals-report $(VIEWS_FAULT)/clock_arrivals.rpt --tree $(VIEWS_WORK)/clock_tree.tsv \
	    --sdc constraints/uoc_func.sdc --design $(DESIGN) --output $(VIEWS_FAULT)/clock.rpt \
	    $(call FAULT_SAYS,clock,ends without its verdict)
	awk '/PIN lkp_addr\[5\]/{moved=1} moved && $$1 == "RECT" {$$2 += 0.2; $$4 += 0.2; moved=0} {print}' \
	    $(VIEWS)/$(DESIGN).lef > $(VIEWS_FAULT)/moved.lef
	python3 flow/views_check/gds_check.py $(VIEWS)/$(DESIGN).gds --lef $(VIEWS_FAULT)/moved.lef \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(call FAULT_SAYS,gds,label lkp_addr[5] on M5)
	sed 's/^model\tff\t/model\tss\t/' $(VIEWS_CHECK)/top_func_ff.tsv > $(VIEWS_FAULT)/top_ss.tsv
	python3 flow/views_check/compare.py --model $(VIEWS_FAULT)/top_ss.tsv --flat $(VIEWS_CHECK)/flat_standalone_func_ss.tsv \
	    --project $(VIEWS_CHECK)/flat_project_func_ss.tsv --output $(VIEWS_FAULT)/compare.rst \
	    $(call FAULT_SAYS,compare,above flat)
	rm -rf $(VIEWS_FAULT)/signoff && mkdir -p $(VIEWS_FAULT)/signoff
	ln -s $(abspath $(VIEWS_SIGNOFF_OUT)/layout) $(VIEWS_FAULT)/signoff/layout
	sed 's/"\([^"]*final\.def\)": "[0-9a-f]\{8\}/"\1": "00000000/' $(VIEWS_SIGNOFF_OUT)/report.json > $(VIEWS_FAULT)/signoff/report.json
	python3 scripts/spef_source.py --def $(BUILD)/final.def --signoff $(VIEWS_FAULT)/signoff --corner SS \
	    --output $(VIEWS_FAULT)/uoc_ss.spef $(call FAULT_SAYS,spef_missing,SS.spef is missing)
	{ cat $(VIEWS_CHECK)/model_margins.tsv; printf 'func\tss\tlkp_valid\t1.000\t0\t1.0\n'; } > $(VIEWS_FAULT)/model_margins.tsv
	python3 scripts/model_margins.py check --derived $(VIEWS_CHECK)/model_margins.tsv --committed $(VIEWS_FAULT)/model_margins.tsv \
	    $(call FAULT_SAYS,margins,the committed table gives 1.0 ps)
	ln -s $(abspath $(VIEWS_SIGNOFF_OUT)/parasitics) $(VIEWS_FAULT)/signoff/parasitics
	python3 scripts/spef_source.py --def $(BUILD)/final.def --signoff $(VIEWS_FAULT)/signoff --corner SS \
	    --output $(VIEWS_FAULT)/uoc_ss.spef $(call FAULT_SAYS,spef_layout,read another version)
	for mode in $(VIEW_MODES); do \
	    mkdir -p $(VIEWS_FAULT)/signoff/timing/$$mode/SS; \
	    sed 's/-reference_pin \[get_pins {u_[^}]*}\]/-reference_pin [get_pins {u_none.none_q\/CLK}]/' \
	        $(VIEWS_SIGNOFF_OUT)/timing/$$mode/SS/effective.sdc > $(VIEWS_FAULT)/signoff/timing/$$mode/SS/effective.sdc; \
	done
	VIEWS_DIR=$(VIEWS) VIEWS_WORK=$(VIEWS_FAULT) VIEWS_CORNER=ss VIEWS_SIGNOFF_OUT=$(VIEWS_FAULT)/signoff $(VIEWS_ROUTER) \
	    flow/views/arrivals.tcl $(call FAULT_SAYS,arrivals,no register pin u_none.none_q/CLK)
