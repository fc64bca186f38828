# Worst ends of each path class at each corner, for setup and hold, as one table. A path's launch
# is the arrival at its startpoint (the input delay with its reference register's clock for a
# port), and its required time is the arrival less the slack. The scan enable is a class of its
# own, since the flow leaves it free and sign-off holds it in each mode.
proc path_class {path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set macros {fakeram_256x64 fakeram7_64x256}
    if {[$start is_top_level_port]} {
        set name [get_full_name $start]
        if {$name eq "scan_en"} { return scan_enable }
        return [expr {[string match fill_* $name] ? "west_input" : "other_input"}]
    }
    if {[$end is_top_level_port]} { return output }
    if {[get_property [$start instance] ref_name] in $macros} { return macro_to_register }
    if {[get_property [$end instance] ref_name] in $macros} { return register_to_macro }
    return register_to_register
}

proc write_timing_ends {file session count {corners {ss ff}}} {
    set output [open $file w]
    puts $output "session\tcorner\tcheck\tclass\trank\tstartpoint\tendpoint\tlaunch_ps\tarrival_ps\trequired_ps\tslack_ps"
    foreach corner $corners {
        foreach {delay check} {max setup min hold} {
            set ranks {}
            foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 4000 -endpoint_path_count 1 \
                              -sort_by_slack] {
                set class [path_class $path]
                if {[dict exists $ranks $class] && [dict get $ranks $class] >= $count} continue
                dict incr ranks $class
                set points [get_property $path points]
                set launch [get_property [lindex $points 0] arrival]
                set arrival [get_property [lindex $points end] arrival]
                set slack [get_property $path slack]
                set required [expr {$delay eq "max" ? $arrival + $slack : $arrival - $slack}]
                puts $output [join [list $session $corner $check $class [dict get $ranks $class] \
                    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
                    [format %.2f $launch] [format %.2f $arrival] [format %.2f $required] [format %.2f $slack]] \t]
            }
        }
    }
    close $output
}

# The worst hold path from a west input at each corner, with the reference register's clock path
# that its input delay counts from and the capturing flop's.
proc write_west_hold_paths {file {corners {ss ff}}} {
    set output [open $file w]
    foreach corner $corners {
        sta::redirect_string_begin
        report_checks -path_delay min -scenes $corner -from [get_ports fill_*] -format full_clock_expanded \
            -fields {slew cap} -digits 2
        puts $output [sta::redirect_string_end]
    }
    close $output
}
