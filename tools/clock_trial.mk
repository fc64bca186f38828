# CLOCK TREE TRIALS
# One trial builds the register tree on release 1.0's placed database with the router's own
# options, writes the result, and runs the power ratio's workload and idle tests on it with wires
# estimated from placement. The macros are clocked straight from the port in a trial, so the
# register tree's power is compared alone. Examples:
#   make clock-tree-trial TRIAL=base TRIAL_SETTINGS="TRIAL_GATES=center TRIAL_CLONE=1"
#   make clock-tree-trial TRIAL=nclvt TRIAL_SETTINGS="TRIAL_GATES=center TRIAL_CLONE=0" \
#       TRIAL_BUFS="BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L"
.PHONY: clock-tree-trial
TRIAL_DIR := build/clock_trials
TRIAL_SETTINGS ?= TRIAL_GATES=center TRIAL_CLONE=1
TRIAL_BUFS ?=
clock-tree-trial:
	@mkdir -p $(TRIAL_DIR)
	env TRIAL_SKEW=25 TRIAL_SIZE= TRIAL_DIAM= $(TRIAL_SETTINGS) $(if $(TRIAL_BUFS),TRIAL_BUFS="$(TRIAL_BUFS)") \
	    TRIAL_NAME=$(TRIAL) TRIAL_DIR=$(TRIAL_DIR) BUILD_DIR=build/uoc \
	    $(subst -threads 8,-threads 4,$(ROUTER)) tools/clock_tree_trial.tcl > $(TRIAL_DIR)/$(TRIAL).log 2>&1 \
	    || { tail -20 $(TRIAL_DIR)/$(TRIAL).log; exit 1; }
	grep "CTS-0901\|CTS-0908\|trial: gates" $(TRIAL_DIR)/$(TRIAL).log
	$(MAKE) --no-print-directory power-ratio POWER_NETLIST=$(TRIAL_DIR)/$(TRIAL).v POWER_DEF=$(TRIAL_DIR)/$(TRIAL).def \
	    POWER_WORK=$(TRIAL_DIR)/power_$(TRIAL)
