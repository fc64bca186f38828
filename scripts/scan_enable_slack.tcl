source flow/common_back.tcl
set ::clock_tree_built 1
load_corners final $flow_sdc
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# SCAN ENABLE UNDER THE FLOW CONSTRAINTS
# Both sign-off modes hold scan_en constant, so its own paths are timed here alone.
set report [open $::env(SCAN_ENABLE_REPORT) w]
foreach {kind corner} {max ss min ss min ff} {
    foreach clock {clk apb_clk} {
        set paths [find_timing_paths -from [get_ports scan_en] -to [get_clocks $clock] -path_delay $kind \
                       -scenes $corner -group_path_count 1]
        if {![llength $paths]} { error "no $kind path from scan_en to $clock at $corner" }
        set path [lindex $paths 0]
        puts $report [format "%s\t%s\t%s\t%.1f\t%s" $kind $corner $clock [get_property $path slack] \
                          [get_full_name [get_property $path endpoint]]]
    }
}
close $report
