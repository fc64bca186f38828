source flow/common_back.tcl
source flow/timing_ends.tcl
set ::clock_tree_built 1
set corners $::env(CORRELATION_CORNERS)
set order $::env(CORRELATION_ORDER)
set parasitics $::env(CORRELATION_PARASITICS)
set sdc $::env(CORRELATION_SDC)

# ROUTED DATABASE
# A session of its own on the routed database, with one corner or both, the router's extraction
# or the sign-off run's, and the constraints read before or after the parasitics. The constraints'
# budgets count from the register nearest the mean clock arrival at the time they are read.
define_corners {*}$corners
foreach corner $corners {
    foreach lib [dict get [dict create ss $slow_libs ff $fast_libs] $corner] { read_liberty -corner $corner $lib }
}
read_db $build/final.odb
if {$order in {before twice}} { read_sdc $sdc }
source $platform/setRC.tcl

if {$parasitics eq "extracted"} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
    foreach corner $corners {
        set spef $parasitics/[string toupper $corner].spef
        if {![file exists $spef]} { error "no sign-off parasitics $spef" }
        read_spef -corner $corner $spef
    }
}
if {$order in {after twice}} { read_sdc $sdc }

write_timing_ends $::env(CORRELATION_OUTPUT) $::env(CORRELATION_SESSION) 20 $corners
write_west_hold_paths [file rootname $::env(CORRELATION_OUTPUT)]_west_hold.rpt $corners
