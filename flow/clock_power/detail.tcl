source flow/common.tcl
source flow/clock_power/settings.tcl
load_stage 9_spares

# PORT BUFFERS
# Every port that switches gets a buffer of its own, so the neighbours see one known load and
# driver and no port meets logic directly. The clock ports are left to the tree builder.
buffer_ports -inputs -outputs

# PORT STRIP
# Each port's first or last cell takes the free site nearest its pin in the strip along its edge.
# It is then FIRM, which the legalizer does not move, and dont_touch, because repair would
# otherwise size it, move it or take it out again. The net between pin and cell is dont_touch
# too, so that no repair puts a cell of its own ahead of the port's.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set strip_width [expr {round($port_strip * $dbu)}]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]
set strips [dict create \
    north [list $core_left [expr {$core_top - $strip_width}] $core_right $core_top] \
    south [list $core_left $core_bottom $core_right [expr {$core_bottom + $strip_width}]] \
    west [list $core_left $core_bottom [expr {$core_left + $strip_width}] $core_top] \
    east [list [expr {$core_right - $strip_width}] $core_bottom $core_right $core_top]]

proc overlaps {box left bottom right top} {
    lassign $box box_left box_bottom box_right box_top
    expr {$left < $box_right && $right > $box_left && $bottom < $box_top && $top > $box_bottom}
}

# Rows of each strip, cut to its width, nearest the pin first once sorted.
set site_width 0
set row_height 0
set strip_rows [dict create]
foreach row [$block getRows] {
    set bounds [$row getBBox]
    set site_width [$row getSpacing]
    set row_height [$bounds dy]
    dict for {edge box} $strips {
        lassign $box left bottom right top
        if {![overlaps $box [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]} continue
        if {[$bounds yMin] < $bottom || [$bounds yMax] > $top} continue
        dict lappend strip_rows $edge [list [$bounds yMin] [expr {max([$bounds xMin], $left)}] \
                                           [expr {min([$bounds xMax], $right)}] [$row getOrient]]
    }
}
foreach edge {north south west east} {
    if {![dict exists $strip_rows $edge]} { error "port strip: no rows along the $edge edge" }
}

# Sites that fixed cells (taps, end caps, spares) already hold.
proc take_sites {y left right} {
    set first [expr {($left - $::core_left) / $::site_width}]
    set last [expr {($right - $::core_left + $::site_width - 1) / $::site_width - 1}]
    for {set site $first} {$site <= $last} {incr site} { set ::taken($y,$site) 1 }
}

array set taken {}
foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach box_of_strip [dict values $strips] {
        if {[overlaps $box_of_strip [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} { take_sites $y [$box xMin] [$box xMax] }
            break
        }
    }
}

proc is_free {y site count} {
    for {set index $site} {$index < $site + $count} {incr index} {
        if {[info exists ::taken($y,$index)]} { return 0 }
    }
    return 1
}

# The nearest free place for a cell of this width, as {distance x y orient}, Manhattan from the
# pin to the cell's centre.
proc nearest_place {edge width pin_x pin_y} {
    set sites [expr {($width + $::site_width - 1) / $::site_width}]
    set rows [lsort -integer -index 0 [lmap row [dict get $::strip_rows $edge] {
        lassign $row y
        list [expr {abs($y + $::row_height / 2 - $pin_y)}] {*}$row
    }]]
    set best {}
    foreach row $rows {
        lassign $row across y left right orient
        if {[llength $best] && $across >= [lindex $best 0]} break
        set lowest [expr {($left - $::core_left + $::site_width - 1) / $::site_width}]
        set highest [expr {($right - $::core_left) / $::site_width - $sites}]
        if {$highest < $lowest} continue
        set wanted [expr {round(double($pin_x - $width / 2 - $::core_left) / $::site_width)}]
        set wanted [expr {min(max($wanted, $lowest), $highest)}]
        for {set step 0} {$step <= $highest - $lowest} {incr step} {
            set along [expr {$step * $::site_width}]
            if {[llength $best] && $across + $along - $::site_width >= [lindex $best 0]} break
            foreach site [list [expr {$wanted - $step}] [expr {$wanted + $step}]] {
                if {$site < $lowest || $site > $highest || ![is_free $y $site $sites]} continue
                set x [expr {$::core_left + $site * $::site_width}]
                set distance [expr {abs($x + $width / 2 - $pin_x) + $across}]
                if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $x $y $orient] }
            }
        }
    }
    if {![llength $best]} { error "port strip: no free site along the $edge edge near $pin_x $pin_y" }
    return $best
}

# Inputs have one load after buffer_ports and outputs one driver. An output held constant gets
# no buffer, so its tie cell is its last cell and goes into the strip the same way. A port whose
# net reaches no cell has nothing to place, and the clock ports get their root buffer with the
# tree.
set kept {}
set unused {}
set farthest [dict create north {0 -} south {0 -} west {0 -} east {0 -}]
foreach name [lsort [lmap port [$block getBTerms] { $port getName }]] {
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {$name in $clock_ports} continue
    set cells [lmap iterm [$net getITerms] { $iterm getInst }]
    if {[llength $cells] == 0} {
        lappend unused $name
        continue
    }
    if {[llength $cells] != 1} { error "port strip: $name has [llength $cells] cells on its net" }
    set inst [lindex $cells 0]
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set gaps [dict create north [expr {[$die yMax] - $pin_y}] south [expr {$pin_y - [$die yMin]}] \
                  west [expr {$pin_x - [$die xMin]}] east [expr {[$die xMax] - $pin_x}]]
    set edge [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
    set width [[$inst getMaster] getWidth]
    lassign [nearest_place $edge $width $pin_x $pin_y] distance x y orient
    place_inst -name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -orientation $orient -status FIRM
    take_sites $y $x [expr {$x + $width}]
    $net setDoNotTouch 1
    lappend kept [$inst getName]
    if {$distance > [lindex [dict get $farthest $edge] 0]} { dict set farthest $edge [list $distance $name] }
}
set_dont_touch $kept
foreach name $kept {
    if {![[$block findInst $name] isDoNotTouch]} { error "port strip: $name is not dont_touch" }
}
puts "port strip: [llength $kept] port cells placed, [llength $unused] ports without a cell ([join $unused {, }])"
dict for {edge worst} $farthest {
    lassign $worst distance name
    puts [format "port strip: %s edge, farthest cell %.2f um from its pin (%s)" $edge \
              [expr {double($distance) / $dbu}] $name]
}

# REPAIR
# Slew, load and fanout are repaired before legalizing. This also builds the buffer tree of
# scan_en, which reaches every scan flop and clock gate.
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
repair_design

# SETUP REPAIR
# RVT and LVT first. SLVT is then freed for threshold swaps alone, on the paths of the ends that
# still miss the margin, and barred again after them unless slvt_use is all (release 1.4, whose
# settings leave SLVT free to every repair from the start).
repair_timing -setup -setup_margin $setup_margin
report_worst_slack -max
unset_dont_use $slvt_cells
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap
if {$slvt_use ne "all"} { set_dont_use $slvt_cells }
report_worst_slack -max

# LEGALIZE
# Legalizing can stretch the nets of small cells that global placement had stacked, so the ends
# that fall below the margin are sized once more, without new buffers, and legalized again.
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
repair_timing -setup -setup_margin $setup_margin -sequence sizedown,sizeup,vt_swap
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max

save_stage 10_detail
write_verilog $build/10_detail.v
