source flow/common_back.tcl
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)

# ONE CORNER
# Each corner has a session of its own, because with several corners loaded the fast model takes
# the slow clock-to-output.
foreach lib [dict get [dict create ss $slow_libs ff $fast_libs] $corner] { read_liberty $lib }
read_db $build/final.odb
set design [[ord::get_db_block] getName]
read_spef $views/${design}_$corner.spef

# FUNCTIONAL MODE
# The constraints have no driving cell, since the model would count the clock port's driver into
# every arc. The derates stay in. The model's setup and hold checks hold them, while its delays are
# written without them and take the derate of the chip's own constraints. Clock uncertainty stays
# with the chip's constraints as well.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_WORK)/model_func.sdc
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

