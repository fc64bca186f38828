# SYNTHESIS
# The synthesis script reads its settings from the environment.
SYNTHESIS = SYNTH_TOP=$(DESIGN) SYNTH_OUT=$(1) SYNTH_REPORTS=$(2) SYNTH_STAGES=$(3) \
    SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_PARAMETERS="FILL_DEPTH=$(FILL_DEPTH)" \
    SYNTH_CLOCK_GATING=$(CLOCK_GATING) gatesyn tools/synth.tcl

# ROUTER
# Every stage is one script; eight threads at most, so runs repeat.
ROUTER = laypnr -exit -no_splash -threads 8

# EQUIVALENCE
EQUIVALENCE_JOB = python3 tools/eqcheck_job.py
EQUIVALENCE = eqcheck --config
