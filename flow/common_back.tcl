source flow/common.tcl
source flow/settings_back.tcl

# The router's own options and steps stand in the file that the tool include names.
if {![info exists ::env(ROUTER_HOOKS)]} { error "ROUTER_HOOKS is not set: run the stage through make" }
source $::env(ROUTER_HOOKS)

# Both corners are loaded before the database, since corners can't be named once a library is read.
proc load_corners {name {sdc ""}} {
    define_corners ss ff
    foreach lib $::slow_libs { read_liberty -corner ss $lib }
    foreach lib $::fast_libs { read_liberty -corner ff $lib }
    read_db $::build/$name.odb
    if {$sdc eq ""} { set sdc $::flow_sdc }
    read_sdc $sdc
    source $::platform/setRC.tcl
    set_dont_use $::dont_use
}
