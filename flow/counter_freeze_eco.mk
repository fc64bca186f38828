# RELEASE 1.3 METAL-ONLY ECO
# On release 1.2's routed database as make rebuilds it. The edit (flow/counter_freeze/edit.tsv)
# is held against the changed endpoints of the resynthesized patch, its spares are assigned, the
# pins are reconnected with cuts next to the pins that leave a net, the new wiring is routed in a
# scratch layout where every other wire is held, and spliced back. A database and a DEF follow
# each step.
.PHONY: counter-freeze counter-freeze-layout counter-freeze-synth counter-freeze-endpoints counter-freeze-assign counter-freeze-connect \
        counter-freeze-route counter-freeze-timing counter-freeze-gds counter-freeze-chains
R13_START := $(R12_BUILD)/final.def
R13_EDIT := flow/counter_freeze/edit.tsv
R13_SPARES := flow/counter_freeze/spares.tsv
R13_STAMPS := $(R13_BUILD)/stamps
R13_SETTINGS := flow/counter_freeze/settings.tcl
R13_SPARE_SETTINGS := flow/settings.tcl flow/clock_power/settings.tcl flow/clock_power/settings_spares.tcl
METAL_ECO := scripts/metal_eco.py
R13_LOAD = BUILD_DIR=$(R13_BUILD) ECO_STAGE=$(1) $(ROUTER) flow/counter_freeze/load.tcl \
    > $(R13_BUILD)/logs/load_$(1).log 2>&1 || { tail -20 $(R13_BUILD)/logs/load_$(1).log; exit 1; }

ifneq ($(BUILD),$(R13_BUILD))
# SYNTHESIS OF THE PATCHED RTL
# With release 1.0's settings, as for releases 1.1 and 1.2. This netlist is files.synth of the
# sign-off configuration and the reference of the changed endpoints.
counter-freeze-synth: $(R13_BUILD)/synth/uoc.v
$(R13_BUILD)/synth/uoc.v: $(R13_SOURCE)/applied FORCE
	@$(MAKE) --no-print-directory synth BUILD=$(R13_BUILD) RTL_FILES="$(R13_RTL)"

# CHANGED ENDPOINTS
# Every endpoint whose function the patch changes must be reached by the edit, and no other.
counter-freeze-endpoints: $(R13_BUILD)/eco/endpoints.rpt
$(R13_STAMPS)/endpoints.sum: FORCE scripts/changed_endpoints.py scripts/eco_cones.py $(R12_BUILD)/synth/uoc.v \
        $(R13_BUILD)/synth/uoc.v $(R12_BUILD)/final.v $(R13_EDIT)
	$(call content_stamp,endpoints)
$(R13_BUILD)/eco/endpoints.rpt: $(R13_STAMPS)/endpoints.sum
	@mkdir -p $(@D)
	python3 scripts/changed_endpoints.py --old $(R12_BUILD)/synth/uoc.v --new $(R13_BUILD)/synth/uoc.v \
	    --layout $(R12_BUILD)/final.v --edit $(R13_EDIT) $(addprefix --lef ,$(LAYOUT_LEFS)) \
	    $(addprefix --lib ,$(CELL_LIBS)) --report $@ > $(R13_BUILD)/eco/endpoints.log \
	    || { cat $(R13_BUILD)/eco/endpoints.log; exit 1; }
	@tail -1 $@

# SPARE ASSIGNMENT
# The committed table must be the one that the edit and the start layout give, and the demand
# must fit the spares in reach.
counter-freeze-assign: $(R13_START) $(R13_EDIT) $(METAL_ECO)
	@mkdir -p $(R13_BUILD)/eco
	python3 $(METAL_ECO) assign --edit $(R13_EDIT) --def $(R13_START) $(addprefix --lef ,$(LAYOUT_LEFS)) \
	    $(addprefix --settings ,$(R13_SPARE_SETTINGS)) --clock-leaves 'clknet_leaf_[0-9]+__09170_' \
	    --output $(R13_BUILD)/eco/spares.tsv
	cmp $(R13_BUILD)/eco/spares.tsv $(R13_SPARES)

# RECONNECTION
counter-freeze-connect: $(R13_BUILD)/eco_1_connect.odb
$(R13_STAMPS)/connect.sum: FORCE $(METAL_ECO) $(R13_START) $(R13_EDIT) $(R13_SPARES) flow/counter_freeze/load.tcl \
        $(FLOW_COMMON)
	$(call content_stamp,connect)
$(R13_BUILD)/eco_1_connect.odb: $(R13_STAMPS)/connect.sum
	@mkdir -p $(R13_BUILD)/eco $(R13_BUILD)/logs
	python3 $(METAL_ECO) connect --edit $(R13_EDIT) --assignment $(R13_SPARES) --def $(R13_START) \
	    $(addprefix --lef ,$(LAYOUT_LEFS)) --output $(R13_BUILD)/eco_1_connect.def \
	    --report $(R13_BUILD)/eco/touched.tsv --taps $(R13_BUILD)/eco/taps.tsv
	$(call R13_LOAD,eco_1_connect)

# ROUTING
# The scratch layout's new wiring is spliced into the reconnected DEF, which keeps every other
# net's text as it was.
counter-freeze-route: $(R13_BUILD)/eco_2_route.odb
$(R13_STAMPS)/route.sum: FORCE flow/counter_freeze/route.tcl flow/counter_freeze/load.tcl $(R13_SETTINGS) $(METAL_ECO) $(FLOW_COMMON) \
        $(R13_BUILD)/eco_1_connect.odb
	$(call content_stamp,route)
$(R13_BUILD)/eco_2_route.odb: $(R13_STAMPS)/route.sum
	BUILD_DIR=$(R13_BUILD) $(ROUTER) flow/counter_freeze/route.tcl > $(R13_BUILD)/logs/eco_route.log 2>&1 \
	    || { tail -20 $(R13_BUILD)/logs/eco_route.log; exit 1; }
	@grep -h "^eco:" $(R13_BUILD)/logs/eco_route.log
	python3 $(METAL_ECO) splice --def $(R13_BUILD)/eco_1_connect.def --routed $(R13_BUILD)/eco/eco_2_scratch.def \
	    --touched $(R13_BUILD)/eco/touched.tsv $(addprefix --lef ,$(LAYOUT_LEFS)) --output $(R13_BUILD)/eco_2_route.def
	$(call R13_LOAD,eco_2_route)

# TIMING OF THE CHANGE
# Paths through every used spare at SS and FF on the router's extraction. No repair step follows
# while they keep their margins, and the stage fails if one does not.
counter-freeze-timing: $(R13_BUILD)/reports/eco_timing.rpt
$(R13_STAMPS)/timing.sum: FORCE flow/counter_freeze/timing.tcl $(R13_SETTINGS) $(R13_SPARES) $(FLOW_COMMON) $(BACK_END) \
        $(R13_BUILD)/eco_2_route.odb
	$(call content_stamp,timing)
$(R13_BUILD)/reports/eco_timing.rpt: $(R13_STAMPS)/timing.sum
	@mkdir -p $(@D)
	BUILD_DIR=$(R13_BUILD) $(ROUTER) flow/counter_freeze/timing.tcl > $(R13_BUILD)/logs/eco_timing.log 2>&1 \
	    || { tail -20 $(R13_BUILD)/logs/eco_timing.log; exit 1; }

# FINAL DATABASE
# The spliced DEF is the final one. The database and netlist are read from it.
$(R13_BUILD)/final.odb: $(R13_BUILD)/eco_2_route.odb $(R13_BUILD)/reports/eco_timing.rpt
	cp $(R13_BUILD)/eco_2_route.def $(R13_BUILD)/final.def
	cp $(R13_BUILD)/eco_2_route.odb $(R13_BUILD)/final.odb
	BUILD_DIR=$(R13_BUILD) $(ROUTER) flow/counter_freeze/netlist.tcl > $(R13_BUILD)/logs/netlist.log 2>&1 \
	    || { tail -20 $(R13_BUILD)/logs/netlist.log; exit 1; }
$(R13_BUILD)/final.def $(R13_BUILD)/final.v: $(R13_BUILD)/final.odb ;

# SCAN CHAINS
# Release 1.2's chain report with the spare flop after the flop that drives its scan input.
counter-freeze-chains: $(R13_BUILD)/reports/scan_chains.txt
$(R13_BUILD)/reports/scan_chains.txt: $(R13_BUILD)/final.def $(R12_BUILD)/reports/scan_chains.txt $(METAL_ECO)
	@mkdir -p $(@D)
	python3 $(METAL_ECO) chains --chains $(R12_BUILD)/reports/scan_chains.txt --def $(R13_BUILD)/final.def \
	    --edit $(R13_EDIT) --assignment $(R13_SPARES) --output $@

# The whole ECO from a clean checkout: release 1.2 first, then the patched copy, its synthesis
# and the ECO's steps.
counter-freeze: clock-power counter-freeze-source
	@$(MAKE) --no-print-directory counter-freeze-synth
	@$(MAKE) --no-print-directory counter-freeze-endpoints counter-freeze-assign counter-freeze-layout

counter-freeze-layout: $(R13_BUILD)/final.gds $(R13_BUILD)/reports/scan_chains.txt
counter-freeze-gds: $(R13_BUILD)/final.gds
$(R13_BUILD)/final.gds: $(R13_BUILD)/final.def flow/gds.py
	python3 flow/gds.py --def $< --top $(DESIGN) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(LAYOUT_LEFS)) $(addprefix --gds ,$(CELL_GDS)) --output $@ \
	    > $(R13_BUILD)/logs/gds.log 2>&1 || { tail -20 $(R13_BUILD)/logs/gds.log; exit 1; }
	@grep "^gds:" $(R13_BUILD)/logs/gds.log
endif
