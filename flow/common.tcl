source flow/settings.tcl
set build $::env(BUILD_DIR)
file mkdir $build/reports

proc read_libraries {} {
    foreach lib $::slow_libs { read_liberty $lib }
}

proc load_stage {name {sdc ""}} {
    read_libraries
    read_db $::build/$name.odb
    if {$sdc eq ""} { set sdc $::flow_sdc }
    read_sdc $sdc
    source $::platform/setRC.tcl
    set_dont_use $::dont_use
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}
