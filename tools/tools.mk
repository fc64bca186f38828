# SYNTHESIS
# The synthesis script reads its settings from the environment.
SYNTHESIS = SYNTH_TOP=$(DESIGN) SYNTH_OUT=$(1) SYNTH_REPORTS=$(2) SYNTH_STAGES=$(3) \
    SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_PARAMETERS="FILL_DEPTH=$(FILL_DEPTH)" \
    SYNTH_CLOCK_GATING=$(CLOCK_GATING) SYNTH_CLOCK_GATE_BITS=$(CLOCK_GATE_BITS) SYNTH_VTS="$(SYNTH_VTS)" \
    SYNTH_FIGURES="$(SYNTH_FIGURES)" gatesyn tools/synth.tcl

# ROUTER
# Every stage is one script; eight threads at most, so runs repeat. The router's own options and
# steps come from tools/router_hooks.tcl.
ROUTER = ROUTER_HOOKS=tools/router_hooks.tcl laypnr -exit -no_splash -threads 8

# EQUIVALENCE
# Two jobs in the real path of the folder: the placed netlist against the synthesized one, then
# that against the RTL, within 60 s and 240 s. Only exit status 0 is a pass, and the damaged
# copy must end with 1 (different), since 2 is no answer.
EQUIVALENCE_JOB = python3 tools/eqcheck_job.py --folder $(1) --reference $(2) --synthesis $(3) --placed $(4) \
    --hints $(5) --rtl-wall 240 --layout-wall 60 $(6) $(foreach lib,$(SLOW_LIBS),--lib $(lib))
EQUIVALENCE = cd "$$(realpath $(1))" && eqcheck --config layout.yaml && eqcheck --config rtl.yaml
EQUIVALENCE_FAULT = cd "$$(realpath $(1))" && { eqcheck --config layout.yaml; test $$? -eq 1; }

# Reference of the RTL without the scan outputs, which only the layout drives.
EQUIVALENCE_REFERENCE = gatesyn ref --top $(DESIGN) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
    -G FILL_DEPTH=$(FILL_DEPTH) --remove-port scan_out --findings $(1).found -o $(1) $(RTL_FILES)
