DESIGN := uoc
BUILD ?= build/$(DESIGN)
ECO := defeature
ECO_BUILD := build/$(ECO)
R13 := counter_freeze
R13_BUILD := build/$(R13)
R16 := crossing_reset
R16_BUILD := build/$(R16)
FILL_DEPTH ?= 3
CLOCK_GATING ?= 1
CLOCK_GATE_BITS ?= 32
RTL_FILES ?= rtl/uoc_pkg.sv $(filter-out rtl/uoc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_SDC := constraints/uoc_func.sdc
# Speed grade of the constraints (constraints/uoc_grades.tcl); empty for the 850 MHz part.
UOC_GRADE ?=
export UOC_GRADE
SYNTH_VTS ?= RVT
SYNTH_FIGURES ?=
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(addprefix $(LIB_DIR)/,asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
    asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
    asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
    $(foreach vt,LVT SLVT,asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
        asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
    fakeram_256x64.lib fakeram7_64x256.lib)

include tools/tools.mk

# RELEASE 1.2
# Release 1.1's function laid out again in a build folder of its own, from the ECO's patched RTL.
# A stage takes its script from flow/clock_power where one stands there, and from flow/ otherwise.
R12 := clock_power
R12_BUILD := build/$(R12)
R12_FLOW := flow/$(R12)

# RELEASE 1.6
# Release 1.3's function with the crossing mend, from release 1.6's patched RTL, in three parts.
# The 850 MHz part is laid out in $(R16_BUILD) with release 1.2's stages and settings, and
# flow/crossing_reset/settings.tcl, which they source last, holds what it changes.
R16_FLOW := flow/$(R16)

# 1.0 GHZ PART
# Its stages are release 1.2's, and flow/uoc_1ghz/settings.tcl, which the release 1.2 settings
# source last when GRADE_SETTINGS names it, holds what the grade changes: thresholds, margins and
# repair. A stage script in flow/uoc_1ghz stands before release 1.2's.
R14 := uoc_1ghz
R14_BUILD := build/$(R14)
R14_FLOW := flow/$(R14)

# COMPACT PART
# The 850 MHz function in a smaller outline. Its stages are release 1.2's, and
# flow/uoc_compact/settings.tcl, which the release 1.2 settings and spare settings source last when
# GRADE_SETTINGS names it, holds every figure that the compact part changes.
RC := uoc_compact
RC_BUILD := build/$(RC)
RC_FLOW := flow/$(RC)
ifeq ($(BUILD),$(R12_BUILD))
RTL_FILES := $(patsubst rtl/%,build/defeature/source/rtl/%,$(RTL_FILES))
stage_script = $(or $(wildcard $(R12_FLOW)/$(1).tcl),flow/$(1).tcl)
STAGE_SETTINGS := $(R12_FLOW)/settings.tcl $(R12_FLOW)/settings_spares.tcl
R12_BACK_END := $(R12_FLOW)/settings_back.tcl tools/clock_power_hooks.tcl
export RELEASE_HOOKS := tools/clock_power_hooks.tcl
DETAIL_FROM := $(if $(wildcard $(R12_FLOW)/spares.tcl),9_spares,9_stitch)
CLOCK_MAX_INSERTION := 300
HOLD_AREA_MAX_PERCENT := 7
else ifeq ($(BUILD),$(R16_BUILD))
RTL_FILES := $(patsubst rtl/%,$(R16_BUILD)/source/rtl/%,$(RTL_FILES))
stage_script = $(or $(wildcard $(R12_FLOW)/$(1).tcl),flow/$(1).tcl)
STAGE_SETTINGS := $(R12_FLOW)/settings.tcl $(R12_FLOW)/settings_spares.tcl $(R16_FLOW)/settings.tcl
R12_BACK_END := $(R12_FLOW)/settings_back.tcl tools/clock_power_hooks.tcl
export RELEASE_HOOKS := tools/clock_power_hooks.tcl
export GRADE_SETTINGS := $(R16_FLOW)/settings.tcl
DETAIL_FROM := 9_spares
CLOCK_MAX_INSERTION := 350
HOLD_AREA_MAX_PERCENT := 10
else ifeq ($(BUILD),$(R14_BUILD))
RTL_FILES := $(patsubst rtl/%,$(R16_BUILD)/source/rtl/%,$(RTL_FILES))
stage_script = $(or $(wildcard $(R14_FLOW)/$(1).tcl),$(wildcard $(R12_FLOW)/$(1).tcl),flow/$(1).tcl)
STAGE_SETTINGS := $(R12_FLOW)/settings.tcl $(R12_FLOW)/settings_spares.tcl $(R14_FLOW)/settings.tcl
R12_BACK_END := $(R12_FLOW)/settings_back.tcl tools/clock_power_hooks.tcl
export RELEASE_HOOKS := tools/clock_power_hooks.tcl
export GRADE_SETTINGS := $(R14_FLOW)/settings.tcl
UOC_GRADE := 1ghz
SYNTH_VTS := RVT LVT SLVT
DETAIL_FROM := 9_spares
CLOCK_MAX_INSERTION := 350
HOLD_AREA_MAX_PERCENT := 10
else ifeq ($(BUILD),$(RC_BUILD))
RTL_FILES := $(patsubst rtl/%,$(R16_BUILD)/source/rtl/%,$(RTL_FILES))
stage_script = $(or $(wildcard $(R12_FLOW)/$(1).tcl),flow/$(1).tcl)
STAGE_SETTINGS := $(R12_FLOW)/settings.tcl $(R12_FLOW)/settings_spares.tcl $(RC_FLOW)/settings.tcl
R12_BACK_END := $(R12_FLOW)/settings_back.tcl tools/clock_power_hooks.tcl
export RELEASE_HOOKS := tools/clock_power_hooks.tcl
export GRADE_SETTINGS := $(RC_FLOW)/settings.tcl
DETAIL_FROM := 9_spares
CLOCK_MAX_INSERTION := 350
HOLD_AREA_MAX_PERCENT := 10
else
CLOCK_MAX_INSERTION := 350
HOLD_AREA_MAX_PERCENT := 10
stage_script = flow/$(1).tcl
STAGE_SETTINGS :=
DETAIL_FROM := 9_stitch
endif

export BUILD_DIR := $(BUILD)

.PHONY: all synth floorplan macros pins taps grid scan place stitch detail timing picture check-floorplan \
        check-floorplan-fault equiv equiv-fault flow-ci ci early clean FORCE
all: timing check-floorplan

# CONTENT STAMPS
# A stage's stamp holds the hash of its inputs and settings, and is rewritten only when that hash
# changes. A stage then reruns on a change of content, never on a file's date alone.
# The new hash goes to a file of the shell's own, so that two makes that check the same stamp at
# once, as the sign-off lanes do with the patched sources, never move each other's file.
define content_stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { echo '$(1)'; sha256sum $(filter-out FORCE,$^); } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "stamp: $(notdir $@) changed"; fi
endef

STAMPS := $(BUILD)/stamps
FLOW_COMMON := flow/common.tcl flow/settings.tcl constraints/uoc_func.sdc constraints/uoc_flow.sdc constraints/uoc_grades.tcl

# SYNTHESIS
synth: $(BUILD)/synth/uoc.v
$(STAMPS)/synth.sum: FORCE $(RTL_FILES) $(SYNTH_SDC) constraints/uoc_grades.tcl tools/synth.tcl tools/tools.mk
	$(call content_stamp,FILL_DEPTH=$(FILL_DEPTH) CLOCK_GATING=$(CLOCK_GATING) CLOCK_GATE_BITS=$(CLOCK_GATE_BITS) \
	    GRADE=$(UOC_GRADE) VTS=$(SYNTH_VTS) FIGURES=$(SYNTH_FIGURES))
$(BUILD)/synth/uoc.v: $(STAMPS)/synth.sum
	@mkdir -p $(@D)
	$(call SYNTHESIS,$@,$(BUILD)/synth/reports,$(BUILD)/synth/stages) > $(BUILD)/synth/synth.log 2>&1 \
	    || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	@grep -h "FLOW-040" $(BUILD)/synth/synth.log

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own .odb and .def. The ECOs'
# build folders have no stages of their own, since their databases come from the ECO stages.
ifneq ($(filter $(BUILD),$(ECO_BUILD) $(R13_BUILD)),)
define stage
$(1):
	@echo "the ECO build $(BUILD) has no stage $(1)"; exit 1
endef
else
define stage
$(1): $(BUILD)/$(2).odb
$(STAMPS)/$(1).sum: FORCE $(call stage_script,$(1)) $(FLOW_COMMON) $(STAGE_SETTINGS) $(3)
	$$(call content_stamp,$(1) $(UOC_GRADE))
$(BUILD)/$(2).odb: $(STAMPS)/$(1).sum
	@mkdir -p $(BUILD)/logs
	$(ROUTER) $(call stage_script,$(1)) > $(BUILD)/logs/$(1).log 2>&1 || { tail -20 $(BUILD)/logs/$(1).log; exit 1; }
endef
endif

$(eval $(call stage,floorplan,2_floorplan,$(BUILD)/synth/uoc.v))
$(eval $(call stage,macros,3_macros,$(BUILD)/2_floorplan.odb))
$(eval $(call stage,pins,4_pins,$(BUILD)/3_macros.odb))
$(eval $(call stage,taps,5_taps,$(BUILD)/4_pins.odb))
$(eval $(call stage,grid,6_grid,$(BUILD)/5_taps.odb))
$(eval $(call stage,scan_swap,7_scan,$(BUILD)/6_grid.odb))
$(eval $(call stage,place,8_place,$(BUILD)/7_scan.odb))
$(eval $(call stage,stitch,9_stitch,$(BUILD)/8_place.odb))
ifeq ($(DETAIL_FROM),9_spares)
$(eval $(call stage,spares,9_spares,$(BUILD)/9_stitch.odb))
endif
$(eval $(call stage,detail,10_detail,$(BUILD)/$(DETAIL_FROM).odb))
scan: scan_swap

# PLACED TIMING
timing: $(BUILD)/reports/timing_placed.rpt
$(STAMPS)/timing.sum: FORCE flow/timing.tcl $(FLOW_COMMON) $(BUILD)/10_detail.odb
	$(call content_stamp,timing $(UOC_GRADE))
$(BUILD)/reports/timing_placed.rpt: $(STAMPS)/timing.sum
	$(ROUTER) flow/timing.tcl > $(BUILD)/logs/timing.log 2>&1 || { tail -20 $(BUILD)/logs/timing.log; exit 1; }
	@head -4 $@

# LAYOUT PICTURE
# Cells and macros of the placed design, reduced to eight colours for the documents.
picture: $(BUILD)/reports/placed.png
$(BUILD)/reports/placed.png: $(BUILD)/10_detail.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/picture.log; exit 1; }
	convert $@ -colors 8 PNG8:$@

# BACK END
# Clock tree with timing and hold repair, routing, the GDS and its picture (reduced to eight
# colours for the documents), and the checks of the clock targets and of the hold buffers' area.
.PHONY: cts route gds final-picture clock-report scan-enable-report hold-area back-end-checks back-end-checks-fault
BACK_END := flow/common_back.tcl flow/settings_back.tcl tools/router_hooks.tcl
$(eval $(call stage,cts,11_cts,$(BUILD)/10_detail.odb $(BACK_END) $(R12_BACK_END)))
$(eval $(call stage,route,final,$(BUILD)/11_cts.odb $(BACK_END) $(R12_BACK_END) flow/timing_ends.tcl))
$(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/final.odb ;

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The SRAM macros have no layout in the kit and stay empty cells in the GDS.
gds: $(BUILD)/final.gds
$(BUILD)/final.gds: $(BUILD)/final.def flow/gds.py
	python3 flow/gds.py --def $< --top $(DESIGN) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(LAYOUT_LEFS)) $(addprefix --gds ,$(CELL_GDS)) --output $@ \
	    > $(BUILD)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/logs/gds.log; exit 1; }
	@grep "^gds:" $(BUILD)/logs/gds.log

final-picture: $(BUILD)/reports/final.png
$(BUILD)/reports/final.png: $(BUILD)/final.def flow/final_picture.tcl
	LAYOUT_LEFS="$(LAYOUT_LEFS)" QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/final_picture.tcl \
	    > $(BUILD)/logs/final_picture.log 2>&1 || { tail -20 $(BUILD)/logs/final_picture.log; exit 1; }
	convert $@ -colors 8 PNG8:$@

# Arrivals at every flop and macro clock pin of the routed design, with extracted wires, at SS
# and FF.
$(BUILD)/reports/clock_arrivals.tsv: $(BUILD)/final.odb scripts/clock_arrivals.tcl $(FLOW_COMMON) $(BACK_END)
	CLOCK_STAGE=final CLOCK_PARASITICS=extracted CLOCK_ARRIVALS=$@ $(ROUTER) scripts/clock_arrivals.tcl \
	    > $(BUILD)/logs/clock_arrivals.log 2>&1 || { tail -20 $(BUILD)/logs/clock_arrivals.log; exit 1; }

MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_64x256.lib

# Insertion is the latest arrival over every flop and macro clock pin, held at SS and reported at
# FF; skew takes the flops and macro clock pins together at both corners.
clock-report: $(BUILD)/reports/clock_arrivals.tsv
	python3 scripts/clock_report.py $< --max-skew 80 --max-insertion $(CLOCK_MAX_INSERTION) --insertion-corners ss \
	    $(addprefix --macro-lib ,$(MACRO_LIBS)) --output $(BUILD)/reports/clock.rpt

# Slack of scan_en's own paths on the routed layout, under the flow constraints, since both
# sign-off modes hold it constant.
scan-enable-report: $(BUILD)/reports/scan_enable.tsv
	@cat $<
$(BUILD)/reports/scan_enable.tsv: $(BUILD)/final.odb scripts/scan_enable_slack.tcl constraints/uoc_flow.sdc $(FLOW_COMMON) $(BACK_END)
	SCAN_ENABLE_REPORT=$@ $(ROUTER) scripts/scan_enable_slack.tcl \
	    > $(BUILD)/logs/scan_enable.log 2>&1 || { tail -20 $(BUILD)/logs/scan_enable.log; exit 1; }

hold-area: $(BUILD)/final.def
	python3 scripts/hold_area.py --def $< $(addprefix --lef ,$(LAYOUT_LEFS)) --max-percent $(HOLD_AREA_MAX_PERCENT)

back-end-checks: clock-report hold-area

# Each check must fail with a tightened limit and on an empty input.
back-end-checks-fault: $(BUILD)/reports/clock_arrivals.tsv $(BUILD)/final.def
	! python3 scripts/clock_report.py $(BUILD)/reports/clock_arrivals.tsv $(addprefix --macro-lib ,$(MACRO_LIBS)) --max-skew 10
	! python3 scripts/clock_report.py $(BUILD)/reports/clock_arrivals.tsv $(addprefix --macro-lib ,$(MACRO_LIBS)) --max-insertion 300
	! python3 scripts/clock_report.py $(BUILD)/reports/clock_arrivals.tsv
	grep -v "	macro	" $(BUILD)/reports/clock_arrivals.tsv | grep -v "	ss	" > $(BUILD)/no_ss_arrivals.tsv
	! python3 scripts/clock_report.py $(BUILD)/no_ss_arrivals.tsv $(addprefix --macro-lib ,$(MACRO_LIBS))
	head -1 $(BUILD)/reports/clock_arrivals.tsv > $(BUILD)/empty_arrivals.tsv
	! python3 scripts/clock_report.py $(BUILD)/empty_arrivals.tsv $(addprefix --macro-lib ,$(MACRO_LIBS))
	! python3 scripts/hold_area.py --def $(BUILD)/final.def $(addprefix --lef ,$(LAYOUT_LEFS)) --max-percent 1
	head -3 $(BUILD)/final.def > $(BUILD)/empty.def
	! python3 scripts/hold_area.py --def $(BUILD)/empty.def $(addprefix --lef ,$(LAYOUT_LEFS))

# CHECKS
# Release 1.2's settings come after the common ones and add the port strip to the check.
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py $(addprefix --settings ,flow/settings.tcl $(STAGE_SETTINGS)) \
    --chains $(BUILD)/reports/scan_chains.txt
check-floorplan: $(BUILD)/10_detail.def
	$(FLOORPLAN_CHECK) --def $(BUILD)/10_detail.def

# The check must fail on a placed design with a macro turned on its side and a pin moved to the
# wrong edge. In release 1.2 it must also fail, for the strip's own reason, on a copy with a port
# buffer moved away from its pin and on one with a macro moved into the strip. The compact part's
# placed design must fail on its utilization when judged by release 1.2's settings alone.
check-floorplan-fault: $(BUILD)/10_detail.def
	python3 scripts/damage_def.py $(BUILD)/10_detail.def $(BUILD)/damaged.def
	! $(FLOORPLAN_CHECK) --def $(BUILD)/damaged.def
ifneq ($(STAGE_SETTINGS),)
	python3 scripts/damage_def.py $(BUILD)/10_detail.def $(BUILD)/damaged_port.def --strip port-buffer
	$(FLOORPLAN_CHECK) --def $(BUILD)/damaged_port.def > $(BUILD)/damaged_port.log; test $$? -eq 1 \
	    && grep "^FAIL: 1 port cells outside their strip .* lkp_addr\[47\]" $(BUILD)/damaged_port.log
	python3 scripts/damage_def.py $(BUILD)/10_detail.def $(BUILD)/damaged_strip.def --strip macro
	$(FLOORPLAN_CHECK) --def $(BUILD)/damaged_strip.def > $(BUILD)/damaged_strip.log; test $$? -eq 1 \
	    && grep "^FAIL: north strip .* 1 macros or halos inside" $(BUILD)/damaged_strip.log
endif
ifeq ($(BUILD),$(RC_BUILD))
	python3 scripts/check_floorplan.py $(addprefix --settings ,flow/settings.tcl $(R12_FLOW)/settings.tcl \
	    $(R12_FLOW)/settings_spares.tcl) --chains $(BUILD)/reports/scan_chains.txt --def $(BUILD)/10_detail.def \
	    > $(BUILD)/release_1_2_window.log; test $$? -eq 1 \
	    && grep "^FAIL: utilization .* window 50 to 60%" $(BUILD)/release_1_2_window.log
endif

# EQUIVALENCE
# The placed netlist, scan chains included, against the synthesized one, and that against the
# RTL, with scan_en held low.
equiv: $(BUILD)/10_detail.odb
	@mkdir -p $(BUILD)/equiv
	$(call EQUIVALENCE_REFERENCE,$(BUILD)/equiv/ref.v) > $(BUILD)/equiv/reference.log 2>&1 \
	    || { tail -20 $(BUILD)/equiv/reference.log; exit 1; }
	$(call EQUIVALENCE_JOB,$(BUILD)/equiv,$(BUILD)/equiv/ref.v,$(BUILD)/synth/uoc.v,$(BUILD)/10_detail.v,$(BUILD)/synth/stages)
	$(call EQUIVALENCE,$(BUILD)/equiv)

# The check must find the difference in a copy of the placed netlist with one AND gate turned
# into an OR.
equiv-fault: $(BUILD)/10_detail.odb
	@mkdir -p $(BUILD)/equiv-fault
	$(call EQUIVALENCE_REFERENCE,$(BUILD)/equiv-fault/ref.v) > $(BUILD)/equiv-fault/reference.log 2>&1 \
	    || { tail -20 $(BUILD)/equiv-fault/reference.log; exit 1; }
	$(call EQUIVALENCE_JOB,$(BUILD)/equiv-fault,$(BUILD)/equiv-fault/ref.v,$(BUILD)/synth/uoc.v,$(BUILD)/10_detail.v,\
	    $(BUILD)/synth/stages,--fault)
	$(call EQUIVALENCE_FAULT,$(BUILD)/equiv-fault)

# POINTER CHECK
# Every testbench run on the RTL with the pointer check, in the four-state simulator. The sign-off
# command's own testbench run leaves the checker out, because its design check rejects a
# testbench that binds into the design's modules.
.PHONY: pointer-check pointer-check-fault pointer-check-fault-fill pointer-check-fault-store

pointer-check:
	$(MAKE) -f tb/bench.mk -f tools/bench_sim.mk bench-sim BENCH_SIM_DIR=build/ptr-check

# The check must stop a run on a copy of the RTL whose fill buffer, or output store, wraps its
# pointers one entry late. Each copy takes seconds in the four-state simulator.
# POINTER_FAULT_BENCH=bench runs them in Verilator instead, which takes about four minutes
# under make -j2.
POINTER_FAULT_DIR := build/ptr-fault
POINTER_FAULT_BENCH ?= bench-sim

pointer-check-fault: pointer-check-fault-fill pointer-check-fault-store

pointer-check-fault-fill: FAULT_DIR := $(POINTER_FAULT_DIR)/fill
pointer-check-fault-fill: FAULT_FILE := uoc_fill_path.sv
pointer-check-fault-fill: FAULT_EDIT := s/PointerWidth'(FILL_DEPTH - 1)/PointerWidth'(FILL_DEPTH)/
pointer-check-fault-fill: FAULT_RUN := test=fill_lookup
pointer-check-fault-fill: FAULT_SAYS := fill buffer write pointer is 3

pointer-check-fault-store: FAULT_DIR := $(POINTER_FAULT_DIR)/store
pointer-check-fault-store: FAULT_FILE := uoc_output_stage.sv
pointer-check-fault-store: FAULT_EDIT := s/2'(StoreLines - 1)/2'(StoreLines)/
pointer-check-fault-store: FAULT_RUN := test=miss_flush
pointer-check-fault-store: FAULT_SAYS := output store write pointer is 3

pointer-check-fault-fill pointer-check-fault-store:
	rm -rf $(FAULT_DIR)
	mkdir -p $(FAULT_DIR)/rtl
	cp $(RTL_FILES) $(FAULT_DIR)/rtl/
	sed -i "$(FAULT_EDIT)" $(FAULT_DIR)/rtl/$(FAULT_FILE)
	! cmp -s rtl/$(FAULT_FILE) $(FAULT_DIR)/rtl/$(FAULT_FILE)
	$(MAKE) -f tb/bench.mk -f tools/bench_sim.mk $(POINTER_FAULT_BENCH) BENCH_DIR=$(FAULT_DIR) \
	    BENCH_SIM_DIR=$(FAULT_DIR) BENCH_JOBS=2 BENCH_RUNS=$(FAULT_RUN) \
	    BENCH_RTL="$(addprefix $(FAULT_DIR)/,$(RTL_FILES))" > $(FAULT_DIR)/bench.log 2>&1; \
	    status=$$?; grep -v "^make" $(FAULT_DIR)/bench.log; test $$status -ne 0 \
	    && grep -q "^BENCH FAIL [a-z_]*, pointer check: $(FAULT_SAYS)," $(FAULT_DIR)/run.$(FAULT_RUN).log

# GATE CHECK
# The root clock gates and the macro chip enables against their rules in reset and in idle
# cycles, on the RTL of release 1.0 and on the patched RTL of release 1.1, in the four-state
# simulator. The sign-off command's testbench cannot take this top, which reaches inside the design.
.PHONY: gate-check gate-check-fault gate-check-fault-tag gate-check-fault-queue gate-check-fault-fill \
        gate-check-fault-tail
include tools/gate_check.mk
GATE_DIR := build/gatechk
GATE_RTL := rtl/uoc_pkg.sv $(filter-out rtl/uoc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
GATE_ECO_RTL := $(patsubst rtl/%,$(ECO_BUILD)/source/rtl/%,$(GATE_RTL))
GATE_TB := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
    tb/macros/fakeram_256x64.sv tb/macros/fakeram7_64x256.sv tb/uoc_gate_checks.sv tb/gate_check_tb.sv

signoff-scripts: gate-check gate-check-fault

gate-check: eco-source
	@mkdir -p $(GATE_DIR)
	printf '%s\n' $(GATE_RTL) $(GATE_TB) > $(GATE_DIR)/release_1_0.f
	$(call GATE_CHECK,$(GATE_DIR)/release_1_0.f,$(GATE_DIR)/release_1_0.log)
	printf '%s\n' $(GATE_ECO_RTL) $(GATE_TB) > $(GATE_DIR)/release_1_1.f
	$(call GATE_CHECK,$(GATE_DIR)/release_1_1.f,$(GATE_DIR)/release_1_1.log)

# The check must fail on each of four copies of the RTL. Three carry a survivor of the sign-off
# command's mutant draw at seed 4: lookup_issue stuck at 1 in the tag macros' chip enable, rst_n
# stuck at 1 in the queue gate's ~rst_n, and rst_n inverted in the fill gate's ~rst_n. The fourth
# holds the fill gate open 3 cycles after the buffer empties, which stays inside the idle window,
# so only the limit on the tail catches it.
gate-check-fault: gate-check-fault-tag gate-check-fault-queue gate-check-fault-fill gate-check-fault-tail

gate-check-fault-tag: GATE_FAULT_FILE := uoc_tag_lookup.sv
gate-check-fault-tag: GATE_FAULT_EDIT := s/assign tag_enable\[h\] = lookup_issue | /assign tag_enable[h] = 1'b1 | /
gate-check-fault-tag: GATE_FAULT_SAYS := gate_check_tb.dut.u_tag_lookup.g_half.0..u_tag_ram chip enable is 1 in reset

gate-check-fault-queue: GATE_FAULT_FILE := uoc_pipeline_control.sv
gate-check-fault-queue: GATE_FAULT_EDIT := s/assign queue_clock_enable = ~rst_n | /assign queue_clock_enable = ~1'b1 | /
gate-check-fault-queue: GATE_FAULT_SAYS := gate_check_tb.dut.u_cg_queue passed no clock edge in reset

gate-check-fault-fill: GATE_FAULT_FILE := uoc_pipeline_control.sv
gate-check-fault-fill: GATE_FAULT_EDIT := s/assign fill_clock_enable = ~rst_n | /assign fill_clock_enable = rst_n | /
gate-check-fault-fill: GATE_FAULT_SAYS := gate_check_tb.dut.u_cg_fill passed no clock edge in reset

gate-check-fault-tail: GATE_FAULT_FILE := uoc_pipeline_control.sv
gate-check-fault-tail: GATE_FAULT_EDIT := s/assign fill_clock_enable = ~rst_n | fill_valid | fill_pending;/logic [2:0] fill_pending_delayed; always_ff @(posedge clk) fill_pending_delayed <= {fill_pending_delayed[1:0], fill_pending}; assign fill_clock_enable = ~rst_n | fill_valid | fill_pending | (|fill_pending_delayed);/
gate-check-fault-tail: GATE_FAULT_SAYS := tail of 12 cycles after six fills back to back with missing lookups, over the derived 9

gate-check-fault-tag gate-check-fault-queue gate-check-fault-fill gate-check-fault-tail:
	rm -rf $(GATE_DIR)/$@
	mkdir -p $(GATE_DIR)/$@/rtl
	cp $(GATE_RTL) $(GATE_DIR)/$@/rtl/
	sed -i "$(GATE_FAULT_EDIT)" $(GATE_DIR)/$@/rtl/$(GATE_FAULT_FILE)
	! cmp -s rtl/$(GATE_FAULT_FILE) $(GATE_DIR)/$@/rtl/$(GATE_FAULT_FILE)
	printf '%s\n' $(addprefix $(GATE_DIR)/$@/,$(GATE_RTL)) $(GATE_TB) > $(GATE_DIR)/$@/rtl.f
	$(call GATE_CHECK_FAULT,$(GATE_DIR)/$@/rtl.f,$(GATE_DIR)/$@/rtl.log,$(GATE_FAULT_SAYS))

# SIGN-OFF SCRIPTS
# Scan shift through every chain of a netlist, and the four-state reset check on the RTL and on
# that netlist, each with its own failure on a damaged copy. SIM_NETLIST may name the routed
# netlist, whose stage then comes first.
.PHONY: signoff-scripts scan-shift scan-shift-fault reset-check reset-check-rtl reset-check-netlist \
        reset-check-fault
include tools/four_state.mk
SIM_NETLIST ?= $(BUILD)/10_detail.v
SIM_STAGE ?= $(basename $(SIM_NETLIST)).odb
SCAN_CHAINS ?= $(BUILD)/reports/scan_chains.txt
SIM_WORK := $(BUILD)/scanchk/$(notdir $(basename $(SIM_NETLIST)))
SIM_CELL_LIBS := $(filter-out %/fakeram_256x64.lib %/fakeram7_64x256.lib,$(SLOW_LIBS))
SIM_MACROS := tb/macros/fakeram_256x64.sv tb/macros/fakeram7_64x256.sv
RESET_DIR := $(BUILD)/resetchk
RESET_TB ?= tb/reset_check_tb.sv

signoff-scripts: scan-shift scan-shift-fault reset-check reset-check-fault

$(SIM_WORK)/cells.v: $(SIM_STAGE) scripts/sim_cells.py
	@mkdir -p $(@D)
	python3 scripts/sim_cells.py $(addprefix --lib ,$(SIM_CELL_LIBS)) --netlist $(SIM_NETLIST) --output $@

$(RESET_DIR)/cells.v: scripts/sim_cells.py
	@mkdir -p $(@D)
	python3 scripts/sim_cells.py $(addprefix --lib ,$(SIM_CELL_LIBS)) --output $@

scan-shift: $(SIM_WORK)/cells.v
	python3 scripts/scan_shift.py --netlist $(SIM_NETLIST) --chains $(SCAN_CHAINS) --cells $< \
	    $(addprefix --macro ,$(SIM_MACROS)) --work $(SIM_WORK)

# The check must fail on a copy of the netlist with two scan inputs of chain 3 swapped and one of
# chain 15 tied low, and the simulation must find both chains and no other.
scan-shift-fault: $(SIM_WORK)/cells.v
	@mkdir -p build/scanchk/fault
	python3 scripts/scan_shift.py --netlist $(SIM_NETLIST) --chains $(SCAN_CHAINS) \
	    --damage-to build/scanchk/fault/damaged.v
	python3 scripts/scan_shift.py --netlist build/scanchk/fault/damaged.v --chains $(SCAN_CHAINS) --cells $< \
	    $(addprefix --macro ,$(SIM_MACROS)) --work build/scanchk/fault > build/scanchk/fault/check.log 2>&1; \
	    status=$$?; cat build/scanchk/fault/check.log; test $$status -eq 1 \
	    && grep -q "^scan shift: FAIL on chains 3 15$$" build/scanchk/fault/check.log \
	    && test $$(grep -c "simulation FAIL" build/scanchk/fault/check.log) -eq 2

reset-check: reset-check-rtl reset-check-netlist

reset-check-rtl: $(RESET_DIR)/cells.v
	printf '%s\n' $(RTL_FILES) $< $(SIM_MACROS) $(RESET_TB) > $(RESET_DIR)/rtl.f
	$(call RESET_CHECK,$(RESET_DIR)/rtl.f,$(RESET_DIR)/rtl.log)

reset-check-netlist: $(SIM_WORK)/cells.v
	printf '%s\n' $< $(SIM_MACROS) $(SIM_NETLIST) $(RESET_TB) > $(RESET_DIR)/netlist.f
	$(call RESET_CHECK,$(RESET_DIR)/netlist.f,$(RESET_DIR)/netlist.log)

# The check must fail on a copy of the RTL whose ren_valid flop has lost its reset.
reset-check-fault: $(RESET_DIR)/cells.v
	rm -rf $(RESET_DIR)/fault
	mkdir -p $(RESET_DIR)/fault/rtl
	cp $(RTL_FILES) $(RESET_DIR)/fault/rtl/
	sed -i "/ren_valid <= 1'b0;/d" $(RESET_DIR)/fault/rtl/uoc_output_stage.sv
	! cmp -s rtl/uoc_output_stage.sv $(RESET_DIR)/fault/rtl/uoc_output_stage.sv
	printf '%s\n' $(addprefix $(RESET_DIR)/fault/,$(RTL_FILES)) $< $(SIM_MACROS) $(RESET_TB) \
	    > $(RESET_DIR)/fault/rtl.f
	$(call RESET_CHECK_FAULT,$(RESET_DIR)/fault/rtl.f,$(RESET_DIR)/fault/rtl.log,ren_valid is unknown)

# POWER AND THRESHOLD MIX
# Idle against full-load standard-cell power from the bench's activity on a netlist, wires
# estimated from its placement or, with POWER_SPEF, extracted. The Vt mix and utilization are
# counted on the routed layout.
.PHONY: power-ratio power-ratio-fault vt-mix vt-mix-fault
include tools/power.mk
POWER_WORK := $(BUILD)/power
POWER_NETLIST ?= $(BUILD)/10_detail.v
POWER_DEF ?= $(basename $(POWER_NETLIST)).def
POWER_SPEF ?=
POWER_ARGS = --netlist $(POWER_NETLIST) --def $(POWER_DEF) $(if $(POWER_SPEF),--spef $(POWER_SPEF)) \
    --simulator "$(POWER_SIMULATOR)" --work $(POWER_WORK)
VT_DEF ?= $(BUILD)/final.def

signoff-scripts: power-ratio power-ratio-fault vt-mix vt-mix-fault

power-ratio: $(POWER_NETLIST) $(POWER_DEF)
	python3 scripts/power_ratio.py $(POWER_ARGS) --report $(POWER_WORK)/power_ratio.rpt

# The check must fail with the workload's activity standing for idle, and on a dump that names
# no pin of the block.
power-ratio-fault: $(POWER_NETLIST) $(POWER_DEF)
	! python3 scripts/power_ratio.py $(POWER_ARGS) --idle-activity workload
	! python3 scripts/power_ratio.py $(POWER_ARGS) --scope power_tb/bench

vt-mix: $(VT_DEF)
	python3 scripts/vt_mix.py --def $< $(addprefix --lef ,$(LAYOUT_LEFS)) --max-slvt-percent 25

# The check must fail on a copy of the layout turned to SLVT, with a utilization limit below the
# layout's, and on a copy without rows.
vt-mix-fault: $(VT_DEF)
	@mkdir -p $(POWER_WORK)
	sed -E '/TAPCELL/!s/_ASAP7_75t_(R|L) /_ASAP7_75t_SL /' $< > $(POWER_WORK)/slvt.def
	! python3 scripts/vt_mix.py --def $(POWER_WORK)/slvt.def $(addprefix --lef ,$(LAYOUT_LEFS))
	! python3 scripts/vt_mix.py --def $< $(addprefix --lef ,$(LAYOUT_LEFS)) --max-utilization 40
	grep -v '^ROW' $< > $(POWER_WORK)/no_rows.def
	! python3 scripts/vt_mix.py --def $(POWER_WORK)/no_rows.def $(addprefix --lef ,$(LAYOUT_LEFS))

# The layout flow's part of continuous integration: the flow through detailed placement, the
# floorplan check on it, and the check's own failure on a damaged copy.
flow-ci: timing check-floorplan check-floorplan-fault

# SIGN-OFF
# Every stage to GDS, then the sign-off command and the project's own scripts on the routed layout.
# Both always run, and a failure of either fails the target: the misses are the next work.
SIGNOFF_OUT := build/signoff/$(DESIGN)

# Release 1.0 first, then the ECO of release 1.1 on its database, then release 1.2, then the three
# parts of release 1.6, each with the sign-off command and the project's scripts. Release 1.3's
# metal-only ECO and the layouts of releases 1.4 and 1.5.1 carry the crossing fault that release 1.6
# mends, so they are no longer built; flow/counter_freeze_eco.mk still holds release 1.3's ECO
# steps, which run at the commit that the README names. SIGNOFF_ARGS passes options to the
# sign-off command, such as --release or --record; RELEASE_1_0_ARGS, ECO_SIGNOFF_ARGS,
# R12_SIGNOFF_ARGS, R16_SIGNOFF_ARGS, R14_SIGNOFF_ARGS and RC_SIGNOFF_ARGS set them for one run
# alone. Every layout is built first, one after another; the sign-off runs and scripts then go in
# three lanes side by side (releases 1.0 to 1.2, the 850 MHz and 1.0 GHz parts, and the compact
# part), each sign-off run on SIGNOFF_CORES cores, and each lane's output is printed when all have
# ended.
SIGNOFF_ARGS ?=
RELEASE_1_0_ARGS ?= $(SIGNOFF_ARGS)
ECO_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
SIGNOFF_CORES ?= 5
SIGNOFF_LANES := build/signoff/lanes
signoff: gds committed-views eco clock-power crossing-reset uoc-1ghz uoc-compact
	@mkdir -p $(SIGNOFF_LANES)
	@rm -f $(SIGNOFF_LANES)/*.log
	@{ status=0; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_CORES) $(RELEASE_1_0_ARGS) || status=1; \
	$(MAKE) back-end-checks signoff-scripts POWER_NETLIST=$(BUILD)/final.v POWER_DEF=$(BUILD)/final.def \
	    POWER_SPEF=$(SIGNOFF_OUT)/parasitics/TT.spef SIM_NETLIST=$(BUILD)/final.v || status=1; \
	$(MAKE) --no-print-directory eco-signoff ECO_SIGNOFF_ARGS="-j $(SIGNOFF_CORES) $(ECO_SIGNOFF_ARGS)" || status=1; \
	$(MAKE) --no-print-directory clock-power-signoff R12_SIGNOFF_ARGS="-j $(SIGNOFF_CORES) $(R12_SIGNOFF_ARGS)" || status=1; \
	exit $$status; } > $(SIGNOFF_LANES)/releases_1_0_to_1_2.log 2>&1 & first=$$!; \
	{ status=0; \
	$(MAKE) --no-print-directory crossing-reset-signoff R16_SIGNOFF_ARGS="-j $(SIGNOFF_CORES) $(R16_SIGNOFF_ARGS)" || status=1; \
	$(MAKE) --no-print-directory uoc-1ghz-signoff R14_SIGNOFF_ARGS="-j $(SIGNOFF_CORES) $(R14_SIGNOFF_ARGS)" || status=1; \
	exit $$status; } > $(SIGNOFF_LANES)/release_1_6_850_and_1ghz.log 2>&1 & second=$$!; \
	$(MAKE) --no-print-directory uoc-compact-signoff RC_SIGNOFF_ARGS="-j $(SIGNOFF_CORES) $(RC_SIGNOFF_ARGS)" \
	    > $(SIGNOFF_LANES)/release_1_6_compact.log 2>&1 & third=$$!; \
	status=0; wait $$first || status=1; wait $$second || status=1; wait $$third || status=1; \
	cat $(SIGNOFF_LANES)/releases_1_0_to_1_2.log $(SIGNOFF_LANES)/release_1_6_850_and_1ghz.log \
	    $(SIGNOFF_LANES)/release_1_6_compact.log; \
	grep -h "^SIGNOFF " $(SIGNOFF_LANES)/*.log; exit $$status

# CONTINUOUS INTEGRATION
# The model's tests, the sign-off command's function checks, the flow through placement with its
# checks, equivalence of the placed netlist, and the early constraint check on the placed design.
ci:
	bash scripts/ci.sh

early: $(BUILD)/10_detail.def
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/10_detail.def

include flow/views.mk
include flow/eco.mk
include flow/clock_power.mk
include flow/counter_freeze.mk
include flow/crossing_reset.mk
include flow/spares.mk
include flow/uoc_1ghz.mk
include flow/uoc_compact.mk

clean:
	rm -rf $(BUILD)
include flow/clock_measure.mk
include tools/clock_trial.mk
