source flow/common_back.tcl
set ::clock_tree_built 1
load_corners $::env(CLOCK_STAGE) $func_sdc
if {$::env(CLOCK_PARASITICS) eq "extracted"} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

# ARRIVALS
# One line for each rising-edge register and macro clock pin at each corner: the arrival midway
# between early and late, so that the derates cancel.
set macros {}
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [$inst getName] 1
        dict set macro_masters [[$inst getMaster] getName] 1
    }
}
set output [open $::env(CLOCK_ARRIVALS) w]
puts $output "clock\tcorner\tkind\tpin\tarrival_ps"
foreach clock {clk apb_clk} {
    set pins {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        if {![dict exists $macro_masters [get_property [$pin instance] ref_name]]} { lappend pins flop $pin }
    }
    foreach name [dict keys $macros] {
        foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
            if {[get_property $pin is_register_clock]} { lappend pins macro $pin }
        }
    }
    foreach corner {ss ff} {
        foreach {kind pin} $pins {
            with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
            if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} continue
            puts $output [format "%s\t%s\t%s\t%s\t%.3f" $clock $corner $kind [get_full_name $pin] [expr {($early + $late) / 2}]]
        }
    }
}
close $output
