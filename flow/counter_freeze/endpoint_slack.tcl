source flow/common_back.tcl
set ::clock_tree_built 1
load_corners $::env(ECO_STAGE)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# CHANGED ENDPOINTS
# Setup at SS and hold at FF on the data pins of the registers that the edit changes, for the
# layouts before and after it.
set pins {}
foreach index {0 1 2 3 4 5} { lappend pins "u_apb_registers.event_delayed\[$index\]\$_SDFF_PP0_/D" }
foreach index {0 1 3} { lappend pins "u_apb_registers.response_data\[$index\]\$_DFFE_PP_/D" }
lappend pins "u_apb_registers.count\[0\]\[0\]\$_SDFF_PP0_/SI" spare_8_3_flop_0/D spare_8_3_flop_0/SI
set report [open $::env(ENDPOINT_REPORT) w]
puts $report "endpoint\tsetup_ss_ps\thold_ff_ps"
foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        puts $report "$name\t-\t-"
        continue
    }
    set row $name
    foreach {kind corner} {max ss min ff} {
        set path [lindex [find_timing_paths -to $pin -path_delay $kind -scenes $corner -sort_by_slack] 0]
        set slack [expr {$path eq "" ? "untimed" : [format %.1f [get_property $path slack]]}]
        if {$path ne "" && [get_property $path slack] > 1e6} { set slack "untimed" }
        append row "\t$slack"
    }
    puts $report $row
}
close $report
