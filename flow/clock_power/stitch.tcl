source flow/common.tcl
source flow/clock_power/settings.tcl
load_stage 8_place

set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK DOMAINS
# A flop belongs to the clock port that its clock pin traces back to, through clock gates,
# buffers and inverters.
set roots {}
proc clock_root {net} {
    global roots
    set start $net
    while {![dict exists $roots $net]} {
        if {[llength [$net getBTerms]] > 0} {
            dict set roots $net [[lindex [$net getBTerms] 0] getName]
            break
        }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { dict set roots $net ""; break }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            dict set roots $net ""
            break
        }
    }
    dict set roots $start [dict get $roots $net]
    return [dict get $roots $net]
}

set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    switch $root {
        clk { lappend core_flops [list $inst $x $y] }
        apb_clk { lappend apb_flops [list $inst $x $y] }
        default { error "scan: [$inst getName] is clocked from '$root'" }
    }
}

puts "scan: [llength $core_flops] clk flops, [llength $apb_flops] apb_clk flops"

# CHAIN ORDER
# The clk flops are cut into strips of equal count from west to east, one chain each, so each
# chain lies above its own pins. A chain runs up the west half of its strip and back down the east
# half.
proc serpentine {flops} {
    set flops [lsort -integer -index 1 $flops]
    set half [expr {[llength $flops] / 2}]
    set up [lsort -integer -index 2 [lrange $flops 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $flops $half end]]
    lmap flop [concat $up $down] { lindex $flop 0 }
}

# Within a chain, the flops behind one load-enable gate follow each other, in the order in which
# the serpentine first reaches that gate (lsort is stable). A scan hop then crosses from one gate's leaves to
# another's only where the gate changes, and those few hops carry the skew between leaves.
proc by_gate {order} {
    set rank {}
    set index 0
    set keyed {}
    foreach inst $order {
        set gate [[[$inst findITerm CLK] getNet] getName]
        if {![dict exists $rank $gate]} { dict set rank $gate $index }
        lappend keyed [list $inst [dict get $rank $gate] $index]
        incr index
    }
    set keyed [lsort -integer -index 2 $keyed]
    lmap entry [lsort -integer -index 1 $keyed] { lindex $entry 0 }
}

proc gate_changes {order} {
    set changes 0
    set previous ""
    foreach inst $order {
        set gate [[[$inst findITerm CLK] getNet] getName]
        if {$previous ne "" && $gate ne $previous} { incr changes }
        set previous $gate
    }
    return $changes
}

proc chain_length {order} {
    set length 0
    set previous ""
    foreach inst $order {
        lassign [$inst getLocation] x y
        if {$previous ne ""} {
            lassign $previous px py
            set length [expr {$length + abs($x - $px) + abs($y - $py)}]
        }
        set previous [list $x $y]
    }
    expr {$length / 1000.0}
}

set chains {}
set core_chains [expr {$scan_chains - 1}]
set core_flops [lsort -integer -index 1 $core_flops]
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    set order [serpentine [lrange $core_flops $first $last]]
    set grouped [by_gate $order]
    puts [format "scan: chain %d changes gate %d times in location order, %d grouped; %.0f um against %.0f um" \
              $chain [gate_changes $order] [gate_changes $grouped] [chain_length $grouped] [chain_length $order]]
    dict set chains $chain $grouped
}
set order [serpentine $apb_flops]
dict set chains $scan_apb_chain [by_gate $order]

# A chain that ended on a synchronizer would add a second reader to its first stage, so the last
# flop that is not a synchronizer stage takes the end instead.
dict for {chain order} $chains {
    set end [expr {[llength $order] - 1}]
    if {![string match *u_sync_* [[lindex $order $end] getName]]} continue
    for {set index [expr {$end - 1}]} {$index >= 0} {incr index -1} {
        if {![string match *u_sync_* [[lindex $order $index] getName]]} break
    }
    if {$index < 0} { error "scan: chain $chain holds only synchronizer stages" }
    set order [lreplace [linsert $order $end+1 [lindex $order $index]] $index $index]
    dict set chains $chain $order
}

# STITCHING
# The chains invert at every flop, since the scan flops have only QN.
proc output_net {inst} {
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $output connect $net
    }
    return $net
}

set report [open $build/reports/scan_chains.txt w]
dict for {chain order} $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
        $scan_input connect $net
        set net [output_net $inst]
        puts $report "$chain [clock_root [[$inst findITerm CLK] getNet]] [$inst getName]"
    }

    # The output port had a tie cell, which a buffer from the last flop replaces.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
    set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    lassign [[lindex $order end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "scan: chain $chain has [llength $order] flops"
}
close $report

save_stage 9_stitch
