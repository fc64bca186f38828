source flow/common_back.tcl
load_corners 10_detail
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
proc microns {value} { expr {double($value) / $::dbu} }
proc port_net {name} { [[ord::get_db_block] findBTerm $name] getNet }
set mode $::env(TRIAL_GATES)

# sinks of each root gate: trace through ICGs
set root_gates {}
foreach iterm [[port_net clk] getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend root_gates $inst }
}
proc sink_flops {net} {
    set out {}
    foreach it [$net getITerms] {
        if {![$it isInputSignal]} continue
        set inst [$it getInst]
        set m [[$inst getMaster] getName]
        if {[string match ICG* $m]} {
            foreach o [$inst getITerms] { if {[$o isOutputSignal] && [$o getNet] ne "NULL"} { lappend out {*}[sink_flops [$o getNet]] } }
        } else { lappend out $inst }
    }
    return $out
}
foreach gate $root_gates {
    set net [[$gate findITerm GCLK] getNet]
    set flops [sink_flops $net]
    set sx 0; set sy 0
    foreach f $flops { set b [$f getBBox]; set sx [expr {$sx + ([$b xMin]+[$b xMax])/2.0}]; set sy [expr {$sy + ([$b yMin]+[$b yMax])/2.0}] }
    set n [llength $flops]
    puts [format "trial: gate %s flops %d centroid %.1f %.1f" [$gate getName] $n [microns [expr {$sx/$n}]] [microns [expr {$sy/$n}]]]
    set centroid([$gate getName]) [list [microns [expr {$sx/$n}]] [microns [expr {$sy/$n}]]]
}
foreach gate $root_gates {
    $gate swapMaster [[ord::get_db] findMaster $root_gate_cell]
    set_dont_touch [$gate getName]
    if {$mode eq "centroid"} {
        place_inst -name [$gate getName] -location $centroid([$gate getName])
    } elseif {[string match toward* $mode] && [regexp {u_cg_(queue|fill)} [$gate getName]]} {
        set share [lindex [split $mode :] 1]
        lassign $centroid([$gate getName]) cx cy
        place_inst -name [$gate getName] -location [list [expr {124.2 + $share * ($cx - 124.2)}] [expr {109.2 + $share * ($cy - 109.2)}]]
    } else {
        place_inst -name [$gate getName] -location {124.2 109.2}
    }
}

if {[info exists ::env(TRIAL_UPSIZE)]} {
    set sizes {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        if {[lsearch $root_gates $inst] >= 0} continue
        set n [llength [[[$inst findITerm GCLK] getNet] getITerms]]
        incr n -1
        if {$n <= 8} { set c ICGx1_ASAP7_75t_R } elseif {$n <= 16} { set c ICGx2_ASAP7_75t_R } elseif {$n <= 24} { set c ICGx3_ASAP7_75t_R } elseif {$n <= 32} { set c ICGx4_ASAP7_75t_R } else { set c ICGx5_ASAP7_75t_R }
        $inst swapMaster [[ord::get_db] findMaster $c]
        dict incr sizes $c
    }
    puts "trial: upsized $sizes"
}
detailed_placement

set macro_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set iterm [$inst findITerm clk]; lappend macro_pins $iterm; $iterm disconnect }
}
set_wire_rc -clock -layer $clock_wire_layer
set opts [list -max_skew $::env(TRIAL_SKEW) -useful_skew 0]
if {$::env(TRIAL_CLONE)} { lappend opts -clone_clock_gates } else { lappend opts -no_gate_clones }
if {$::env(TRIAL_SIZE) ne ""} { lappend opts -sink_clustering_size $::env(TRIAL_SIZE) }
if {[info exists ::env(TRIAL_SLEW)]} { lappend opts -max_slew $::env(TRIAL_SLEW) }
if {$::env(TRIAL_DIAM) ne ""} { lappend opts -sink_clustering_max_diameter $::env(TRIAL_DIAM) }
set bufs $clock_buffers
if {[info exists ::env(TRIAL_BUFS)]} { set bufs $::env(TRIAL_BUFS) }
if {[info exists ::env(TRIAL_CLKNETS)]} {
    set nets [list clk apb_clk]
    foreach gate $root_gates { lappend nets [[[$gate findITerm GCLK] getNet] getName] }
    lappend opts -clk_nets $nets
}
puts "trial: options $opts bufs $bufs"
clock_tree_synthesis -buf_list $bufs -root_buf $clock_root_buffer {*}$opts
foreach iterm $macro_pins { $iterm connect [port_net clk] }
detailed_placement
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement
puts [format "trial: flop mean %.1f ps" [mean_clock_arrival clk ss]]
set nb 0; set ng 0
foreach inst [$block getInsts] {
    set m [[$inst getMaster] getName]
    if {[string match clkbuf* [$inst getName]] || [string match BUF* $m] && [[$inst findITerm A] getNet] ne "NULL" && [[[$inst findITerm A] getNet] getSigType] eq "CLOCK"} { incr nb }
    if {[string match ICG* $m]} { incr ng }
}
puts "trial: gates $ng"
report_power -corner ss
report_clock_skew
set tag $::env(TRIAL_NAME)
write_def $::env(TRIAL_DIR)/$tag.def
write_verilog $::env(TRIAL_DIR)/$tag.v
