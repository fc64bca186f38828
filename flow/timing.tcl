source flow/common.tcl
load_stage 10_detail $func_sdc

# PLACED TIMING
# Slow corner with ideal clocks, the SDC's derates and uncertainty, and wires estimated from the
# placement.
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# ENDPOINT GROUPS
# Each unit's registers and each kind of macro form a path group of their own, so that the worst
# paths of every unit are listed. Clock gates and the crossings stay in the clock groups.
proc unit_registers {pattern} {
    set found {}
    foreach cell [all_registers -edge_triggered] {
        if {[string match fakeram* [get_property $cell ref_name]]} continue
        if {[string match $pattern [get_full_name $cell]]} { lappend found $cell }
    }
    return $found
}

set endpoint_groups {
    replacement      {u_replacement.*}
    tag_lookup       {u_tag_lookup.*}
    data_register    {u_data_read.*}
    output_stage     {u_output_stage.*}
    fill_path        {u_fill_path.*}
    pipeline_control {u_pipeline_control.*}
    apb_registers    {u_apb_registers.*}
}
dict for {group pattern} $endpoint_groups {
    set registers [unit_registers $pattern]
    if {[llength $registers] > 0} { group_path -name $group -to $registers }
}
group_path -name tag_macros -to [get_cells -filter "ref_name == $tag_macro"]
group_path -name data_macros -to [get_cells -filter "ref_name == $op_macro"]
group_path -name outputs -to [all_outputs]
set groups [concat [dict keys $endpoint_groups] tag_macros data_macros outputs clk]

set report $build/reports/timing_placed.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report

# SETUP BY GROUP
set file [open $report a]
puts $file "\nSetup by endpoint group (ps)\n"
puts $file [format "%-18s %9s %9s %11s" group worst failing tns]
foreach group $groups {
    set paths [find_timing_paths -path_group $group -group_path_count 100000 -endpoint_path_count 1 \
                   -sort_by_slack -slack_max 0]
    set tns 0.0
    foreach path $paths { set tns [expr {$tns + [get_property $path slack]}] }
    set worst [find_timing_paths -path_group $group -group_path_count 1 -sort_by_slack]
    set worst [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "-"}]
    puts $file [format "%-18s %9s %9d %11.1f" $group $worst [llength $paths] $tns]
}

# THRESHOLD MIX AND AREA
# The specification allows at most 25% SLVT cells. Taps and end caps are left out of the count.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts {R 0 L 0 SL 0}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* [$master getName]]} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} { dict incr counts $flavor }
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts $file "\nThreshold mix of [format %d $total] cells, taps left out\n"
foreach {flavor name} {R RVT L LVT SL SLVT} {
    set count [dict get $counts $flavor]
    puts $file [format "%-5s %7d %6.2f%%" $name $count [expr {100.0 * $count / $total}]]
}
puts $file [format "\nCells and taps %.1f um2, macros %.1f um2, core %.1f um2, utilization %.1f%%" \
                $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
set hold [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack]
puts $file [format "Worst hold slack %.1f ps at %s" [get_property [lindex $hold 0] slack] \
                [get_full_name [get_property [lindex $hold 0] endpoint]]]
puts $file ""
close $file

# PATHS
# The two worst paths of each group in full, then every failing endpoint.
report_checks -path_delay max -group_path_count 2 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 1 >> $report
report_checks -path_delay max -group_path_count 400 -sort_by_slack -slack_max 0 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
