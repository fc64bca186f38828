source flow/settings.tcl
source flow/settings_back.tcl
source flow/views_check/ports.tcl
set views $::env(VIEWS_DIR)
set work $::env(CHECK_DIR)
set corner $::env(CHECK_CORNER)

# ROUTED BLOCK
# The routed netlist with its parasitics, timed flat with the standalone constraints, or with the
# project's own constraints through the sign-off helper.
foreach lib [dict get [dict create ss $slow_libs ff $fast_libs] $corner] { read_liberty $lib }
read_verilog $views/uoc.v
link_design uoc
read_spef $views/uoc_$corner.spef
set ::clock_tree_built 1
if {$::env(CHECK_CONSTRAINTS) eq "standalone"} {
    read_sdc $views/uoc_func_$corner.sdc
} else {
    read_sdc $func_sdc
}
write_port_slacks $work/flat_$::env(CHECK_CONSTRAINTS)_$corner.tsv flat_$::env(CHECK_CONSTRAINTS) $corner
