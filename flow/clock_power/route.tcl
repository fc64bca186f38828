source flow/common_back.tcl
source flow/clock_power/settings.tcl
source flow/clock_power/settings_back.tcl
source $::env(RELEASE_HOOKS)
set ::clock_tree_built 1
load_corners 11_cts
set block [ord::get_db_block]

# PORT BUDGETS
# The constraints count the port budgets from the register nearest the mean clock arrival at the
# time they are read, which is the start of this stage, before any wire of the route. Where a
# part's settings ask for it, they are read again on each new set of parasitics, so that the
# budgets count from the register nearest the mean of the routed arrivals, as in sign-off.
proc rebase_budgets {} {
    if {$::route_rebase_budgets} { read_sdc $::flow_sdc }
}

# GLOBAL ROUTE
# Signals and clocks stay on M2 to M7, under the M8 and M9 mesh. The route stops with an error
# on any overflow, so that detailed routing never starts on a congested design.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $build/reports/congestion.rpt -verbose

puts "route: global route ended without overflow"

# REPAIR ON GLOBAL ROUTES
# Hold is repaired again with the wires of the global route, at both corners. The routes of the
# cells that move are updated before detailed routing.
estimate_parasitics -global_routing
rebase_budgets
global_route -start_incremental
unset_dont_use [get_lib_cells [lmap cell $hold_cells { string cat */ $cell }]]
repair_timing -hold -hold_margin $route_hold_margin

# A delay cell that hold repair puts at the head of a long net drives it weakly. Where a part's
# settings ask for it, slew is repaired on the global routes before the cells are legalized.
if {$route_repair_slew} { repair_design }

detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
set report $build/reports/timing_global_route.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
foreach corner {ss ff} {
    report_checks -path_delay min -scenes $corner -group_path_count 1 -format end -digits 1 >> $report
}

# DETAILED ROUTE
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1

# ROUTED CLOCK TREE
# The tree is balanced on estimated wires, and its long branches come out faster once routed than
# the short ones behind padding buffers. It is evened out again on the extracted wires. The macro
# tree is kept as built, since hold at the macro inputs relies on its lead, and an even-out that
# counts the macro pins as sinks would take that lead away.
set macro_tree {}
set outputs [list [[$block findInst macro_clock_root] findITerm Y]]
while {[llength $outputs]} {
    set outputs [lassign $outputs output]
    lappend macro_tree [$output getInst]
    foreach sink [[$output getNet] getITerms] {
        if {![$sink isInputSignal] || [[[$sink getInst] getMaster] isBlock]} continue
        foreach next [[$sink getInst] getITerms] { if {[$next isOutputSignal]} { lappend outputs $next } }
    }
}
foreach inst $macro_tree {
    set_dont_touch [get_cells [$inst getName]]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set_dont_touch [get_nets [[$iterm getNet] getName]] }
    }
}
puts "route: [llength $macro_tree] cells of the macro tree kept as built"
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
even_routed_clock_tree

# HOLD ON THE ROUTED WIRES
# A clock leaf can come out longer than its global route, and a flop close to hold then misses.
# Each such end gets a delay cell in front of it, and the nets that changed are routed again.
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

# A macro input can need more than one delay cell, so the patch is repeated on the new wires,
# three rounds at most.
for {set round 1} {$round <= 3} {incr round} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    rebase_budgets
    set misses [hold_misses $routed_hold_margin]
    puts "route: [llength $misses] ends under the hold margin after detailed routing, round $round"
    if {![llength $misses]} break
    global_route -start_incremental
    foreach pin $misses {
        set patch [insert_buffer -load_pins [get_pins $pin] -buffer_cell $hold_patch_cell -buffer_name hold_patch \
                       -net_name hold_patch]
        set net [[[$block findInst [get_full_name $patch]] findITerm A] getNet]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
}

# ANTENNAS
# The kit has no antenna rules, so the check passes trivially. It stays in the flow for a kit
# that has them.
check_antennas -report_file $build/reports/antenna.rpt

# FILL
# Every gap in the rows is filled, since each n-well must reach a tap.
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

save_stage final
write_verilog $build/final.v

# ROUTED TIMING
# Extraction comes after the database is written, because it drops the router's patches.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
rebase_budgets
set report $build/reports/timing_route.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
foreach corner {ss ff} {
    report_checks -path_delay max -scenes $corner -group_path_count 3 -sort_by_slack -digits 1 >> $report
    report_checks -path_delay min -scenes $corner -group_path_count 3 -sort_by_slack -digits 1 >> $report
}
report_clock_skew >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

# ENDS BY CLASS
# The worst ends of each path class, set beside a fresh session's and sign-off's in the
# correlation record.
source flow/timing_ends.tcl
write_timing_ends $build/reports/timing_ends.tsv flow 20
write_west_hold_paths $build/reports/timing_west_hold.rpt
