source flow/common.tcl
source flow/common_back.tcl
set ::clock_tree_built 1
load_corners eco_2_place
source $build/eco/edit.tcl
source $build/eco/place.tcl
source $build/eco/fill.tcl
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Nets whose pins changed lose their wires and are routed again from their guides. A net that
# never had a wire is marked by taking one pin off and putting it back.
proc reroute {names} {
    set block [ord::get_db_block]
    set count 0
    foreach name [lsort -unique $names] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        } else {
            set iterm [lindex [$net getITerms] 0]
            if {$iterm ne ""} {
                $iterm disconnect
                $iterm connect $net
            }
        }
        incr count
    }
    return $count
}

proc lock_all_but {names} {
    set statuses {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -exact $names [$inst getName]] >= 0} continue
        dict set statuses $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    return $statuses
}

# INCREMENTAL ROUTE
global_route -start_incremental
set rerouted [reroute $eco_touched]
global_route -end_incremental
puts "eco: $rerouted nets routed again"
detailed_route -output_drc $build/reports/eco_route_drc.rpt -verbose 1

# TIMING OF THE CHANGE
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set report $build/reports/eco_timing_routed.rpt
report_worst_slack -max > $report
report_worst_slack -min >> $report
foreach corner {ss ff} {
    report_checks -path_delay max -scenes $corner -group_path_count 3 -sort_by_slack -digits 1 >> $report
    report_checks -path_delay min -scenes $corner -group_path_count 3 -sort_by_slack -digits 1 >> $report
}

# HOLD REPAIR
# Only ends under the hold margin get a delay cell, placed with every other cell locked.
proc hold_misses {margin} {
    set pins {}
    foreach corner {ss ff} {
        with_output_to_variable text {
            report_checks -path_delay min -scenes $corner -slack_max $margin -group_path_count 1000 \
                -endpoint_path_count 1 -format end -digits 3
        }
        foreach {-> pin slack} [regexp -all -inline -line {^(\S+/\S+) \(\S+\)\s+\S+\s+\S+\s+(\S+)} $text] {
            if {$slack < $margin && $pin ni $pins} { lappend pins $pin }
        }
    }
    return $pins
}

set misses [hold_misses $routed_hold_margin]
puts "eco: [llength $misses] ends under the hold margin after routing"
set patches {}
if {[llength $misses]} {
    global_route -start_incremental
    set patched_nets {}
    foreach pin $misses {
        set patch [insert_buffer -load_pins [get_pins $pin] -buffer_cell $hold_patch_cell -buffer_name eco_hold \
                       -net_name eco_hold]
        set inst [$block findInst [get_full_name $patch]]
        lappend patches [$inst getName]
        foreach iterm [$inst getITerms] { if {[$iterm getNet] ne "NULL"} { lappend patched_nets [[$iterm getNet] getName] } }
    }
    set statuses [lock_all_but $patches]
    detailed_placement
    dict for {inst status} $statuses { $inst setPlacementStatus $status }
    reroute $patched_nets
    global_route -end_incremental
    detailed_route -output_drc $build/reports/eco_route_drc.rpt -verbose 1
    lappend eco_added {*}$patches
}

# FILL BACK
# The fill of release 1.0 goes back where no new cell stands, and the gaps left beside new cells
# get fill of their own.
set taken {}
foreach name $eco_added {
    set box [[$block findInst $name] getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set db [ord::get_db]
set removed {}
foreach cell $eco_fill {
    lassign $cell name master x y orient
    set width [[$db findMaster $master] getWidth]
    set height [[$db findMaster $master] getHeight]
    set overlap 0
    foreach box $taken {
        lassign $box x0 y0 x1 y1
        if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} { set overlap 1; break }
    }
    if {$overlap} { lappend removed $name; continue }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setSourceType DIST
}
filler_placement -prefix ECO_FILL_ $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

set report [open $build/eco/route.rpt w]
puts $report "rerouted nets: $rerouted"
puts $report "hold patches: [llength $patches]"
puts $report "fill taken out: [llength $removed]"
foreach name $removed { puts $report "    $name" }
close $report

save_stage final
write_verilog $build/final.v

# ROUTED TIMING
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set report $build/reports/timing_route.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
foreach corner {ss ff} {
    report_checks -path_delay max -scenes $corner -group_path_count 3 -sort_by_slack -digits 1 >> $report
    report_checks -path_delay min -scenes $corner -group_path_count 3 -sort_by_slack -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

# PATHS OF THE CHANGE
# The worst setup and hold path through the new cells at each corner, and the worst of the
# whole block beside them.
set new_pins [get_pins -of_objects [get_cells [lmap name $eco_added { string map {\\ {}} $name }]] -filter "direction == output"]
set report $build/reports/eco_paths.rpt
file delete -force $report
foreach corner {ss ff} {
    report_checks -path_delay max -scenes $corner -through $new_pins -digits 1 >> $report
    report_checks -path_delay min -scenes $corner -through $new_pins -digits 1 >> $report
}
