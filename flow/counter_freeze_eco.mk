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

# SIGN-OFF OF RELEASE 1.3
# The sign-off command after the committed views are rebuilt, then every project script on the
# release 1.3 layout, each run even where one fails. The reset check runs the patched copy of its
# testbench, which expects the new ID and reads CTRL bit 3 after each reset. The clock report
# holds the specification's 350 ps, since release 1.2's 300 ps aim is not carried over.
.PHONY: counter-freeze-signoff counter-freeze-scripts counter-freeze-floorplan counter-freeze-gate-check
R13_SIGNOFF_OUT := build/signoff/$(DESIGN)_$(R13)
R13_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
R13_MAKE = $(MAKE) --no-print-directory BUILD=$(R13_BUILD)

counter-freeze-signoff: counter-freeze
	@$(R13_MAKE) committed-views
	@status=0; \
	signoff run signoff/$(DESIGN)_$(R13).toml $(R13_SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory counter-freeze-scripts || status=1; \
	exit $$status

counter-freeze-scripts: counter-freeze-source
	@status=0; \
	$(R13_MAKE) -k back-end-checks scan-shift reset-check power-ratio vt-mix \
	    RTL_FILES="$(R13_RTL)" RESET_TB=$(R13_SOURCE)/tb/reset_check_tb.sv \
	    POWER_NETLIST=$(R13_BUILD)/final.v POWER_DEF=$(R13_BUILD)/final.def \
	    POWER_SPEF=$(R13_SIGNOFF_OUT)/parasitics/TT.spef SIM_NETLIST=$(R13_BUILD)/final.v || status=1; \
	$(MAKE) --no-print-directory -k counter-freeze-floorplan counter-freeze-gate-check counter-freeze-spare-check \
	    counter-freeze-spare-check-fault counter-freeze-endpoints counter-freeze-assign || status=1; \
	exit $$status

# The floorplan check of release 1.2, with its port strip, on the release 1.3 layout and chains. It
# reads placed designs, so the signal wiring is left out of its copy.
counter-freeze-floorplan: $(R13_BUILD)/final.def $(R13_BUILD)/reports/scan_chains.txt
	python3 $(METAL_ECO) unrouted --def $< --output $(R13_BUILD)/final_placed.def
	python3 scripts/check_floorplan.py $(addprefix --settings ,flow/settings.tcl flow/clock_power/settings.tcl \
	    flow/clock_power/settings_spares.tcl) --chains $(R13_BUILD)/reports/scan_chains.txt \
	    --def $(R13_BUILD)/final_placed.def

# The gate check on the patched RTL of release 1.3.
counter-freeze-gate-check: counter-freeze-source
	@mkdir -p $(GATE_DIR)
	printf '%s\n' $(patsubst rtl/%,$(R13_SOURCE)/rtl/%,$(GATE_RTL)) $(GATE_TB) > $(GATE_DIR)/release_1_3.f
	$(call GATE_CHECK,$(GATE_DIR)/release_1_3.f,$(GATE_DIR)/release_1_3.log)

# PICTURE OF THE ECO
# The nets that the ECO touched over the APB registers, reduced to eight colours for the documents.
.PHONY: counter-freeze-picture
counter-freeze-picture: $(R13_BUILD)/reports/eco.png
$(R13_BUILD)/reports/eco.png: $(R13_BUILD)/final.def flow/counter_freeze/picture.tcl $(METAL_ECO)
	python3 $(METAL_ECO) unrouted --def $< --keep $(R13_BUILD)/eco/touched.tsv --output $(R13_BUILD)/eco/picture.def
	BUILD_DIR=$(R13_BUILD) LAYOUT_LEFS="$(LAYOUT_LEFS)" QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit \
	    flow/counter_freeze/picture.tcl > $(R13_BUILD)/logs/picture.log 2>&1 || { tail -20 $(R13_BUILD)/logs/picture.log; exit 1; }
	convert $@ -colors 8 PNG8:$@

# SLACK AT THE CHANGED ENDPOINTS
# Setup at SS and hold at FF at the registers that the edit changes, before and after it, on the
# router's extraction, for the run record.
.PHONY: counter-freeze-endpoint-slack
R13_SLACK = ECO_STAGE=final ENDPOINT_REPORT=$(R13_BUILD)/reports/endpoints_$(2).tsv BUILD_DIR=$(1) \
    $(subst -threads 8,-threads 4,$(ROUTER)) flow/counter_freeze/endpoint_slack.tcl \
    > $(R13_BUILD)/logs/endpoints_$(2).log 2>&1 || { tail -20 $(R13_BUILD)/logs/endpoints_$(2).log; exit 1; }
counter-freeze-endpoint-slack: $(R13_BUILD)/final.odb $(R12_BUILD)/final.odb flow/counter_freeze/endpoint_slack.tcl
	$(call R13_SLACK,$(R12_BUILD),before)
	$(call R13_SLACK,$(R13_BUILD),after)
	paste $(R13_BUILD)/reports/endpoints_before.tsv $(R13_BUILD)/reports/endpoints_after.tsv | cut -f1-3,5-6
