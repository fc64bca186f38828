source flow/common_back.tcl
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set views $::env(VIEWS_DIR)

# ONE CORNER AND MODE
# Each corner has a session of its own, because with several corners loaded the fast model takes
# the slow clock-to-output. In shift mode the sequential library is the copy whose clock gates pass
# the clock with the test enable held high.
set libs [dict get [dict create ss $slow_libs ff $fast_libs] $corner]
if {$mode eq "shift"} {
    set libs [lmap lib $libs {
        expr {[string match *_SEQ_* $lib] ? "$::env(VIEWS_WORK)/liberty/[file tail $lib]" : $lib}
    }]
}
foreach lib $libs { read_liberty $lib }
read_db $build/final.odb
set design [[ord::get_db_block] getName]
read_spef $views/${design}_$corner.spef

# CONSTRAINTS
# The constraints have no driving cell, since the model would count the clock port's driver into
# every arc. The derates stay in. The model's setup and hold checks hold them, while its delays are
# written without them and take the derate of the chip's own constraints. Clock uncertainty stays
# with the chip's constraints as well.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_WORK)/model_$mode.sdc
set name [dict get [dict create func ${design}_$corner shift ${design}_shift_$corner] $mode]
# The model is written raw into the work folder. Its setup checks take the part's committed margins
# on the way to the views.
write_timing_model -library_name $name $::env(VIEWS_WORK)/raw_$name.lib
