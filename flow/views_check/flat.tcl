source flow/settings.tcl
source flow/settings_back.tcl
source flow/views_check/ports.tcl
set views $::env(VIEWS_DIR)
set work $::env(CHECK_DIR)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set constraints $::env(CHECK_CONSTRAINTS)

# ROUTED BLOCK
# The routed netlist with its parasitics, timed flat with the standalone constraints, or with the
# project's own constraints through the sign-off helper. Shift mode reads the copy of the
# sequential library whose clock gates pass the clock with the test enable held high.
set libs [dict get [dict create ss $slow_libs ff $fast_libs] $corner]
if {$mode eq "shift"} {
    set libs [lmap lib $libs {
        expr {[string match *_SEQ_* $lib] ? "$::env(VIEWS_WORK)/liberty/[file tail $lib]" : $lib}
    }]
}
foreach lib $libs { read_liberty $lib }
read_verilog $views/uoc.v
link_design uoc
read_spef $views/uoc_$corner.spef
set ::clock_tree_built 1
if {$constraints eq "standalone"} {
    read_sdc $views/uoc_${mode}_$corner.sdc
} else {
    # The project's budgets count from the reference register that the standalone constraints
    # took, named here in place of the helper's own choice, since this timer would pick another
    # register near the mean arrival and every budget would move with its early and late arrival.
    # The helper also propagates the clocks, so that is done here once the constraints are read.
    set table [open $::env(VIEWS_WORK)/clock_$corner.tsv]
    gets $table
    set references {}
    while {[gets $table line] >= 0} {
        lassign [split $line \t] clock - pin
        dict set references $clock $pin
    }
    close $table
    set file [open constraints/uoc_$mode.sdc]
    set text [read $file]
    close $file
    foreach {clock pin} $references {
        set call "\[at_mean_arrival $clock\]"
        if {[string first $call $text] < 0} { error "constraints/uoc_$mode.sdc has no budget on $clock" }
        set text [string map [list $call "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $text]
    }
    if {[string first at_mean_arrival $text] >= 0} { error "constraints/uoc_$mode.sdc has a budget on a clock without a reference register" }
    set project [open $work/project_${mode}_$corner.sdc w]
    puts -nonewline $project $text
    close $project
    read_sdc $work/project_${mode}_$corner.sdc
    set_propagated_clock [all_clocks]
}
write_port_slacks $work/flat_${constraints}_${mode}_$corner.tsv flat_$constraints $corner
