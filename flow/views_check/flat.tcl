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
    read_sdc constraints/uoc_$mode.sdc
}
write_port_slacks $work/flat_${constraints}_${mode}_$corner.tsv flat_$constraints $corner
