source flow/common_back.tcl
source flow/clock_power/settings.tcl
source flow/clock_power/settings_back.tcl
source $::env(RELEASE_HOOKS)
load_corners 10_detail

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers

proc microns {value} { expr {double($value) / $::dbu} }

proc port_net {name} { [[ord::get_db_block] findBTerm $name] getNet }

proc center {box} {
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Areas where no cell can stand: the macros with their halo, and the hard blockages.
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMin]] - $macro_halo}] \
                          [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend keepouts [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc is_free {x y} {
    foreach box $::keepouts {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} { return 0 }
    }
    return 1
}

# ROOT CLOCK GATES
# The gates on the clock port move to the free spot nearest the die centre, so that their
# subtrees start from one point. They are sized for those subtrees and kept out of the copying
# that the tree builder does at the leaves.
# Of the free spots about as near the centre, the one nearest the clock port is taken, so that the
# trunk does not pass the centre first.
set core [$block getCoreArea]
set die [$block getDieArea]
lassign [center $die] center_x center_y
lassign [center [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]] clock_x clock_y
set spots {}
for {set x [expr {[microns [$core xMin]] + 2}]} {$x < [microns [$core xMax]] - 2} {set x [expr {$x + 1.0}]} {
    for {set y [expr {[microns [$core yMin]] + 2}]} {$y < [microns [$core yMax]] - 2} {set y [expr {$y + 1.0}]} {
        if {[is_free $x $y]} { lappend spots [list [expr {hypot($x - $center_x, $y - $center_y)}] $x $y] }
    }
}
set nearest [lindex [lsort -real -index 0 $spots] 0 0]
set best {}
foreach spot $spots {
    lassign $spot distance x y
    if {$distance > $nearest + $gate_spot_tolerance} continue
    set to_port [expr {hypot($x - $clock_x, $y - $clock_y)}]
    if {![llength $best] || $to_port < [lindex $best 0]} { set best [list $to_port $distance $x $y] }
}
lassign $best to_port distance gate_x gate_y
set root_gates {}
foreach iterm [[port_net clk] getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend root_gates $inst }
}
set offset 0.0
foreach gate $root_gates {
    $gate swapMaster [[ord::get_db] findMaster $root_gate_cell]
    set_dont_touch [$gate getName]
    place_inst -name [$gate getName] -location [list [expr {$gate_x + $offset}] $gate_y]
    set offset [expr {$offset + [microns [[$gate getMaster] getWidth]] + 0.216}]
}
puts [format "cts: %d root clock gates at %.1f %.1f um, %.1f um from the die centre" \
          [llength $root_gates] $gate_x $gate_y $distance]
detailed_placement

# MACROS OFF THE REGISTER TREE
# The macros are clocked ahead of the flops by a tree of their own, so they are taken off the clock
# before the register tree is built, which then balances the flops alone.
set macro_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm clk]
        lappend macro_pins $iterm
        $iterm disconnect
    }
}

# REGISTER TREE
# The load-enable gates are not copied, and each drives leaf buffers for its flops. No skew is
# spent on data paths, since every clock pin counts toward the insertion delay and setup has
# margin without it.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$register_tree_options

# A clock with few registers can be left without a tree, which sign-off counts as no tree at all.
foreach clock {clk apb_clk} {
    set buffered 0
    foreach iterm [[port_net $clock] getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { set buffered 1 }
    }
    if {!$buffered} {
        insert_buffer -net $clock -buffer_cell $lone_clock_buffer -buffer_name ${clock}_root_buffer \
            -net_name ${clock}_root
        puts "cts: $clock had no tree, a root buffer was inserted"
    }
}

# The clock port has only the weak driver of the SDC, so the root buffer of each tree moves next
# to its port, where the driver sees no long wire.
foreach clock {clk apb_clk} {
    foreach iterm [[port_net $clock] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [center [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]] port_x port_y
        set port_x [expr {min(max($port_x, [microns [$core xMin]] + 1.0), [microns [$core xMax]] - 1.0)}]
        set port_y [expr {min(max($port_y, [microns [$core yMin]] + 0.3), [microns [$core yMax]] - 0.3)}]
        place_inst -name [[$iterm getInst] getName] -location [list $port_x $port_y]
    }
}
detailed_placement

# The root buffers are the clock ports' cells in the port strip, held there like the other ports'.
foreach clock {clk apb_clk} {
    foreach iterm [[port_net $clock] getITerms] {
        if {![$iterm isInputSignal]} continue
        [$iterm getInst] setPlacementStatus FIRM
        set_dont_touch [[$iterm getInst] getName]
    }
}

# MACRO TREE
# A chain of buffers at the root of the macro tree brings the macro clock pins ahead of the flop
# mean by the planned lead.
set macro_net [odb::dbNet_create $block macro_clock]
$macro_net setSigType CLOCK
foreach iterm $macro_pins { $iterm connect $macro_net }
# The port has only the weak driver of the SDC, so the macro tree takes its clock after the root
# buffer of the register tree.
foreach iterm [[port_net clk] getITerms] {
    if {[$iterm isInputSignal]} { set tree_root [$iterm getInst] }
}
set macro_root [odb::dbInst_create $block [[ord::get_db] findMaster $macro_root_buffer] macro_clock_root]
[$macro_root findITerm Y] connect $macro_net
[$macro_root findITerm A] connect [[$tree_root findITerm Y] getNet]
lassign [center [$tree_root getBBox]] root_x root_y
$macro_root setLocation [expr {round($root_x * $dbu)}] [expr {round($root_y * $dbu)}]
$macro_root setPlacementStatus PLACED
clock_tree_synthesis -buf_list $clock_buffers -clk_nets macro_clock {*}$macro_tree_options
detailed_placement
estimate_parasitics -placement

set ::clock_tree_built 1
set flop_mean [mean_clock_arrival clk ss]
set target [expr {$flop_mean - $macro_clock_lead}]

proc arrival {pin} {
    with_output_to_variable text { report_arrival -scene ss -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no clk arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

proc macro_mean {} {
    set times [lmap iterm $::macro_pins { arrival [get_pins [[$iterm getInst] getName]/clk] }]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# A buffer that takes the macros further from the target than they were is taken out again.
set count 0
while {$count < 12} {
    set previous [macro_mean]
    if {$target - $previous < 5.0} break
    set source [[[$block findInst macro_clock_root] findITerm A] getNet]
    set delay [insert_buffer -load_pins [get_pins macro_clock_root/A] -buffer_cell $macro_delay_buffer \
                   -buffer_name macro_clock_delay -net_name macro_clock_delay -location [list $root_x $root_y]]
    detailed_placement
    estimate_parasitics -placement
    if {abs($target - [macro_mean]) < abs($target - $previous)} {
        incr count
        continue
    }
    set inserted [$block findInst [get_full_name $delay]]
    set between [[$inserted findITerm Y] getNet]
    set root_input [[$block findInst macro_clock_root] findITerm A]
    $root_input disconnect
    odb::dbInst_destroy $inserted
    odb::dbNet_destroy $between
    $root_input connect $source
    estimate_parasitics -placement
    break
}
# The root buffer's size then trims what a whole buffer of the chain can't.
set root [$block findInst macro_clock_root]
set best [list [expr {abs($target - [macro_mean])}] [[$root getMaster] getName]]
foreach cell $clock_buffers {
    $root swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    set miss [expr {abs($target - [macro_mean])}]
    if {$miss < [lindex $best 0]} { set best [list $miss $cell] }
}
$root swapMaster [[ord::get_db] findMaster [lindex $best 1]]
detailed_placement
estimate_parasitics -placement
puts [format "cts: flop mean %.1f ps at SS, macro mean %.1f ps after %d delay buffers and a root %s" \
          $flop_mean [macro_mean] $count [lindex $best 1]]
foreach iterm $macro_pins {
    set pin [get_pins [[$iterm getInst] getName]/clk]
    puts [format "cts: %s at %.1f ps" [get_full_name $pin] [arrival $pin]]
}

# TIMING AFTER THE TREE
# The SDC is read again so that the port budgets count from the mean arrival of the built tree.
read_sdc $flow_sdc
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin
unset_dont_use [get_lib_cells [lmap cell $hold_cells { string cat */ $cell }]]
repair_timing -hold -hold_margin $hold_margin -setup_margin $cts_setup_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
set report $build/reports/timing_cts.rpt
report_clock_skew > $report
report_tns >> $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 1 >> $report
foreach corner {ss ff} {
    report_checks -path_delay min -scenes $corner -group_path_count 3 -sort_by_slack -format full_clock_expanded \
        -digits 1 >> $report
}
report_design_area >> $report

save_stage 11_cts
