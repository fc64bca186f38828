source flow/common_back.tcl
set ::clock_tree_built 1
source flow/counter_freeze/settings.tcl
load_corners eco_2_route
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# PATHS THROUGH THE SPARES
# Each used spare's output, the flop's data and scan inputs, and the whole block, at both
# corners. A spare path under the margins stops the ECO, which then needs a repair step.
set report [open $build/reports/eco_timing.rpt w]
set spares {}
set file [open flow/counter_freeze/spares.tsv]
while {[gets $file line] >= 0} {
    set words [split $line "\t"]
    if {[string match "#*" $line] || [lindex $words 0] eq "function"} continue
    lappend spares [lindex $words 0] [lindex $words 1] [lindex $words 2]
}
close $file

set failures 0
foreach corner {ss ff} {
    foreach {kind margin} [list max $eco_setup_margin min $eco_hold_margin] {
        set worst [lindex [find_timing_paths -path_delay $kind -scenes $corner -sort_by_slack] 0]
        puts $report [format "%s %s %-14s %-26s %8.1f ps" $corner $kind block [get_full_name [get_property $worst endpoint]] \
            [get_property $worst slack]]
        foreach {function class instance} $spares {
            set inst [[ord::get_db_block] findInst $instance]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
                set pin [get_pins $instance/[$mterm getName]]
                if {$class eq "flop"} {
                    if {[$mterm getIoType] ne "INPUT" || [$mterm getName] eq "CLK"} continue
                    set path [lindex [find_timing_paths -to $pin -path_delay $kind -scenes $corner -sort_by_slack] 0]
                } else {
                    if {[$mterm getIoType] ne "OUTPUT"} continue
                    set path [lindex [find_timing_paths -through $pin -path_delay $kind -scenes $corner -sort_by_slack] 0]
                }
                if {$path eq ""} {
                    puts $report [format "%s %s %-14s %-26s     none  a constant, not timed" $corner $kind $function $instance/[$mterm getName]]
                    continue
                }
                set slack [get_property $path slack]
                set verdict [expr {$slack < $margin ? "UNDER MARGIN" : "ok"}]
                if {$slack < $margin} { incr failures }
                puts $report [format "%s %s %-14s %-26s %8.1f ps  %s" $corner $kind $function \
                    $instance/[$mterm getName] $slack $verdict]
            }
        }
    }
}

# NEW SCAN HOP
# LOOKUP_DISABLE's QN into the freeze flop's scan input, held at FF.
foreach corner {ff ss} {
    report_checks -path_delay min -scenes $corner -through [get_pins spare_*_flop_0/SI] \
        -format full_clock_expanded -digits 1 >> $build/reports/eco_scan_hop.rpt
}
close $report
puts "eco: [exec cat $build/reports/eco_timing.rpt]"
if {$failures} { error "eco: $failures spare paths under the margins; the ECO needs a repair step" }
