# DEFEATURE ECO
# Release 1.1 on the routed database of release 1.0. The frozen RTL, testbench and model are
# copied to $(ECO_BUILD)/source and patched there, the patched RTL is synthesized with the
# release 1.0 settings, and the ECO stages edit, place and route the change on the final
# database of $(BUILD).
.PHONY: eco-source eco-synth eco eco-edit eco-place eco-route eco-gds eco-bench eco-signoff eco-committed-views eco-scripts eco-mutants eco-mutants-fault
ECO_SOURCE := $(ECO_BUILD)/source
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_RTL := $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(RTL_FILES))
ECO_COPIED := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.mk model/*.py tests/cases/*))

# PATCHED SOURCES
# The copy is made again only when a frozen file or a patch changes content.
eco-source: $(ECO_SOURCE)/applied
$(ECO_BUILD)/stamps/source.sum: FORCE $(ECO_COPIED) $(ECO_PATCHES)
	$(call content_stamp,source)
$(ECO_SOURCE)/applied: $(ECO_BUILD)/stamps/source.sum
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model tests $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 -s -d $(ECO_SOURCE) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	find $(ECO_SOURCE) -name '*.rej' -o -name '*.orig' | { ! grep .; }
	printf '%s\n' $(ECO_PATCHES) > $@

# SYNTHESIS OF THE PATCHED RTL
# The release 1.0 settings and script, in a build folder of its own. The rules below are left
# out of that inner make, which builds $(ECO_BUILD) as its own BUILD.
ifneq ($(BUILD),$(ECO_BUILD))
eco-synth: $(ECO_BUILD)/synth/uoc.v
$(ECO_BUILD)/synth/uoc.v: $(ECO_SOURCE)/applied FORCE
	@$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL)"

# MUTANTS OF THE NEW LOGIC
# The sign-off command draws its mutants over the whole RTL, and its draw holds none of the few
# new lines, so each of these hand-made mutants must fail the defeature test in the four-state
# simulator.
eco-mutants: $(ECO_SOURCE)/applied
	python3 scripts/eco_mutants.py --source $(ECO_SOURCE) --work $(ECO_BUILD)/mutants \
	    --run "$(MAKE) --no-print-directory -f tb/bench.mk -f $(CURDIR)/tools/bench_sim.mk bench-sim \
	        BENCH_SIM_DIR=sim BENCH_RUNS=test=defeature,seed=1"

# The check must fail when the bench misses a mutant, here a bench that always passes.
eco-mutants-fault: $(ECO_SOURCE)/applied
	! python3 scripts/eco_mutants.py --source $(ECO_SOURCE) --work $(ECO_BUILD)/mutants_fault --run true slot7_move_mark

# TESTBENCH ON THE PATCHED RTL
# The patched bench.mk runs from the patched copy, whose tests/cases it reads.
eco-bench: $(ECO_SOURCE)/applied
	$(MAKE) -C $(ECO_SOURCE) -f tb/bench.mk bench BENCH_DIR=$(CURDIR)/$(ECO_BUILD)/bench

# ECO STAGES
# The patch is worked out from the two synthesized netlists and the routed netlist, then edited
# into the routed database, placed, stitched, routed and filled, with a database after each step.
ECO_START := $(BUILD)/final.odb
ECO_EDITS := $(ECO_BUILD)/eco/edits.tcl
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_ROUTER = BUILD_DIR=$(ECO_BUILD) ECO_START=$(ECO_START) ECO_EDITS=$(ECO_EDITS) \
    ECO_CHAINS=$(BUILD)/reports/scan_chains.txt $(ROUTER)
ECO_COMMON := flow/common.tcl flow/common_back.tcl flow/settings.tcl flow/settings_back.tcl tools/router_hooks.tcl \
    $(FLOW_COMMON)
CELL_LIBS := $(filter-out %/fakeram_256x64.lib %/fakeram7_64x256.lib,$(SLOW_LIBS))

$(ECO_STAMPS)/cones.sum: FORCE scripts/eco_cones.py $(BUILD)/synth/uoc.v $(ECO_BUILD)/synth/uoc.v $(BUILD)/final.v
	$(call content_stamp,cones)
$(ECO_EDITS): $(ECO_STAMPS)/cones.sum
	@mkdir -p $(@D)
	python3 scripts/eco_cones.py --old $(BUILD)/synth/uoc.v --new $(ECO_BUILD)/synth/uoc.v --layout $(BUILD)/final.v \
	    $(addprefix --lef ,$(LAYOUT_LEFS)) $(addprefix --lib ,$(CELL_LIBS)) --prefix $(ECO) \
	    --output $@ --report $(ECO_BUILD)/eco/cones.rpt

define eco_stage
eco-$(1): $(ECO_BUILD)/$(2).odb
$(ECO_STAMPS)/eco_$(1).sum: FORCE flow/eco/$(1).tcl $(ECO_COMMON) $(3)
	$$(call content_stamp,eco_$(1))
$(ECO_BUILD)/$(2).odb: $(ECO_STAMPS)/eco_$(1).sum
	@mkdir -p $(ECO_BUILD)/logs
	$$(ECO_ROUTER) flow/eco/$(1).tcl > $(ECO_BUILD)/logs/eco_$(1).log 2>&1 || { tail -20 $(ECO_BUILD)/logs/eco_$(1).log; exit 1; }
	@grep -h "^eco:" $(ECO_BUILD)/logs/eco_$(1).log
endef

$(eval $(call eco_stage,edit,eco_1_edit,$(ECO_EDITS) $(ECO_START)))
$(eval $(call eco_stage,place,eco_2_place,$(ECO_BUILD)/eco_1_edit.odb $(BUILD)/reports/scan_chains.txt))
$(eval $(call eco_stage,route,final,$(ECO_BUILD)/eco_2_place.odb))
$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v: $(ECO_BUILD)/final.odb ;

eco: $(ECO_BUILD)/final.gds
eco-gds: $(ECO_BUILD)/final.gds
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def flow/gds.py
	python3 flow/gds.py --def $< --top $(DESIGN) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(LAYOUT_LEFS)) $(addprefix --gds ,$(CELL_GDS)) --output $@ \
	    > $(ECO_BUILD)/logs/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/gds.log; exit 1; }
	@grep "^gds:" $(ECO_BUILD)/logs/gds.log

endif

# ECO SIGN-OFF
# The ECO's own configuration, after its committed views are rebuilt, then the project's scripts
# on the ECO layout. The power ratio runs the frozen bench's workload and idle tests, which the
# patch leaves unchanged.
ECO_SIGNOFF_OUT := build/signoff/$(DESIGN)_$(ECO)
ECO_SIGNOFF_ARGS ?=
eco-signoff: eco-committed-views
	@status=0; \
	signoff run signoff/$(DESIGN)_$(ECO).toml $(ECO_SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco-scripts || status=1; \
	$(MAKE) --no-print-directory eco-mutants eco-mutants-fault || status=1; \
	exit $$status

eco-committed-views:
	@$(MAKE) --no-print-directory committed-views BUILD=$(ECO_BUILD)

eco-scripts:
	$(MAKE) --no-print-directory back-end-checks scan-shift reset-check power-ratio vt-mix BUILD=$(ECO_BUILD) \
	    RTL_FILES="$(ECO_RTL)" POWER_NETLIST=$(ECO_BUILD)/final.v POWER_DEF=$(ECO_BUILD)/final.def \
	    POWER_SPEF=$(ECO_SIGNOFF_OUT)/parasitics/TT.spef SIM_NETLIST=$(ECO_BUILD)/final.v
