source flow/common.tcl
source flow/clock_power/settings.tcl
load_stage 2_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set site_pitch 0.054
set pin_track_pitch 0.048

proc find_macro {pattern} {
    set found [get_cells -quiet $pattern]
    if {[llength $found] != 1} { error "macro $pattern matches [llength $found] instances" }
    return [get_full_name $found]
}

proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]
}

# Macros go on the site grid across and on the M4 track grid upwards, so that their M4 pins sit on
# tracks.
proc snap {value grid {direction round}} {
    set steps [expr {$value / $grid}]
    switch $direction {
        ceil { set steps [expr {ceil($steps - 1e-6)}] }
        floor { set steps [expr {floor($steps + 1e-6)}] }
        default { set steps [expr {round($steps)}] }
    }
    expr {$steps * $grid}
}

# A pair stands with its pin edges facing across the channel: half 0 mirrored on the left, half 1
# as drawn on the right. The channel is a hard blockage, kept for the routes to the pins.
proc blockage {left bottom right top} {
    set dbu $::dbu
    odb::dbBlockage_create [ord::get_db_block] [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
}

proc place_pair {half0 half1 left bottom} {
    lassign [macro_size $half0] width height
    set left [snap $left $::site_pitch ceil]
    set bottom [snap $bottom $::pin_track_pitch]
    set right [snap [expr {$left + $width + $::macro_channel}] $::site_pitch ceil]
    place_macro -macro_name $half0 -location [list $left $bottom] -orientation MY -exact
    place_macro -macro_name $half1 -location [list $right $bottom] -orientation R0 -exact
    foreach name [list $half0 $half1] { [[ord::get_db_block] findInst $name] setPlacementStatus FIRM }
    blockage [expr {$left + $width}] $bottom $right [expr {$bottom + $height}]
    return [expr {$right + $width}]
}

# OP SLOT ROWS
# Slots 0 to 3 line the north edge and 4 to 7 the south edge, each row one halo inside the port
# strip along its edge.
# The gaps between the backs of two pairs are hard blockages. What the rows leave over is shared
# between the fill column (west) and the output queue (east).
set op_pattern {u_data_read.g_slot\[%d\].g_half\[%d\].u_op_ram.u_macro}
lassign [macro_size [find_macro [format $op_pattern 0 0]]] op_width op_height
set row_width [expr {4 * (2 * $op_width + $macro_channel) + 3 * $pair_gap}]
set spare [expr {$core_right - $core_left - $row_width}]
if {$spare < 0} { error "the op slot rows need [format %.1f $row_width] um, the core is narrower" }
set row_left [expr {$core_left + $spare * $fill_share}]
puts [format "macros: fill strip %.1f um, queue strip %.1f um" [expr {$row_left - $core_left}] \
          [expr {$core_right - $row_left - $row_width}]]

set north_bottom [snap [expr {$core_top - $port_strip - $macro_halo - $op_height}] $pin_track_pitch floor]
set south_bottom [snap [expr {$core_bottom + $port_strip + $macro_halo}] $pin_track_pitch ceil]
puts [format "macros: port strips %.2f um, north row at %.3f um, south row at %.3f um" $port_strip \
          $north_bottom $south_bottom]
foreach {first bottom} [list 0 $north_bottom 4 $south_bottom] {
    set x $row_left
    for {set slot $first} {$slot < $first + 4} {incr slot} {
        if {$slot > $first} {
            blockage $x $bottom [expr {$x + $pair_gap}] [expr {$bottom + $op_height}]
            set x [expr {$x + $pair_gap}]
        }
        set x [place_pair [find_macro [format $op_pattern $slot 0]] [find_macro [format $op_pattern $slot 1]] \
                   $x $bottom]
    }
}

# MIDDLE BAND
# The tag pair sits in the west half with the compare logic at its channel's mouths, and the
# immediate pair stands back to back with it. The east half is left to the data register and the
# scan.
set band_bottom [expr {$south_bottom + $op_height}]
set band_top $north_bottom
set tag0 [find_macro {u_tag_lookup.g_half[0].u_tag_ram.u_macro}]
set tag1 [find_macro {u_tag_lookup.g_half[1].u_tag_ram.u_macro}]
lassign [macro_size $tag0] tag_width tag_height
set y [expr {($band_bottom + $band_top - $tag_height) / 2}]
set x [place_pair $tag0 $tag1 $row_left $y]

set imm0 [find_macro {u_data_read.g_imm_half[0].u_imm_ram.u_macro}]
set imm1 [find_macro {u_data_read.g_imm_half[1].u_imm_ram.u_macro}]
set y [expr {($band_bottom + $band_top - $op_height) / 2}]
blockage $x $y [expr {$x + $pair_gap}] [expr {$y + $op_height}]
place_pair $imm0 $imm1 [expr {$x + $pair_gap}] $y

save_stage 3_macros
