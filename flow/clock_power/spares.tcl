source flow/common.tcl
source flow/clock_power/settings.tcl
source flow/clock_power/settings_spares.tcl
load_stage 9_stitch

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc dbu {microns} { expr {round($microns * $::dbu)} }

# ROWS
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set first [[lindex [$block getRows] 0] getBBox]
set left [$first xMin]
set bottom [$first yMin]
set right [$first xMax]
set top [$first yMax]
set row_orient {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set left [expr {min($left, [$box xMin])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set right [expr {max($right, [$box xMax])}]
    set top [expr {max($top, [$box yMax])}]
    dict set row_orient [$box yMin] [$row getOrient]
}

# KEEPOUTS
# Macros with their halo, and every placement blockage (channels and the port strip).
set halo [dbu $macro_halo]
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set pitch [dbu $spare_pitch]
set width [dbu $spare_width]
set height [expr {$spare_rows * $row_height}]

proc is_free {x y} {
    global left bottom right top width height keepouts
    if {$x < $left || $y < $bottom || $x + $width > $right || $y + $height > $top} { return 0 }
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} { return 0 }
    }
    return 1
}

# SEARCH ORDER
# A blocked grid point takes the nearest free spot within half a pitch, the nearer row first and
# the lower one on a tie. The spare-cell check repeats this rule, so both sorts must stay stable.
set step [dbu $spare_step]
set reach [expr {$pitch / 2}]
set count [expr {$reach / $step}]
set offsets {}
for {set i -$count} {$i <= $count} {incr i} {
    for {set j -$count} {$j <= $count} {incr j} {
        if {(abs($i) + abs($j)) * $step > $reach} continue
        lappend offsets [list [expr {$i * $step}] [expr {$j * $step}] [expr {abs($i) + abs($j)}] [expr {abs($j)}]]
    }
}
set offsets [lsort -integer -index 0 $offsets]
set offsets [lsort -integer -index 1 $offsets]
set offsets [lsort -integer -index 3 $offsets]
set offsets [lsort -integer -index 2 $offsets]

# GROUPS
set kinds [list [list tie $spare_tie $spare_ties]]
foreach {kind master number class} $spare_group { lappend kinds [list $kind $master $number] }

set columns [expr {($right - $left) / $pitch}]
set rows [expr {($top - $bottom) / $pitch}]
set start_x [expr {$left + (($right - $left) - ($columns - 1) * $pitch) / 2}]
set start_y [expr {$bottom + (($top - $bottom) - ($rows - 1) * $pitch) / 2}]
set groups 0
set cells 0
set area 0
set dropped {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set x [expr {$left + ($start_x + $column * $pitch - $left) / $site_width * $site_width}]
        set y [expr {$bottom + ($start_y + $row * $pitch - $bottom) / $row_height * $row_height}]
        set spot {}
        foreach offset $offsets {
            lassign $offset dx dy
            if {[is_free [expr {$x + $dx}] [expr {$y + $dy}]]} {
                set spot [list [expr {$x + $dx}] [expr {$y + $dy}]]
                break
            }
        }
        if {$spot eq ""} {
            lappend dropped "${column}_$row"
            continue
        }
        lassign $spot x y

        # Cells fill the footprint row by row from its lower left corner.
        set prefix spare_${column}_$row
        set cell_x $x
        set cell_y $y
        set ties {}
        set inputs {}
        set kept {}
        foreach kind $kinds {
            lassign $kind name master_name number
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} { error "spares: no master $master_name" }
            for {set index 0} {$index < $number} {incr index} {
                if {$cell_x + [$master getWidth] > $x + $width} {
                    set cell_x $x
                    incr cell_y $row_height
                }
                if {$cell_y + $row_height > $y + $height} { error "spares: group $prefix overflows its footprint" }
                set inst [odb::dbInst_create $block $master ${prefix}_${name}_$index]
                $inst setOrient [dict get $row_orient $cell_y]
                $inst setLocation $cell_x $cell_y
                $inst setPlacementStatus PLACED
                incr cell_x [$master getWidth]
                incr cells
                set area [expr {$area + [$master getWidth] * [$master getHeight]}]
                if {$name ne "flop"} { lappend kept [$inst getName] }
                if {$name eq "tie"} {
                    set net [odb::dbNet_create $block ${prefix}_tied_$index]
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isOutputSignal]} { $iterm connect $net }
                    }
                    lappend ties $net
                    continue
                }
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} { lappend inputs $iterm }
                }
            }
        }

        # Every other input goes to each tie cell in turn, the spare flop's clock included, so it
        # stays out of the clock tree until an ECO connects it.
        set index 0
        foreach iterm $inputs {
            $iterm connect [lindex $ties [expr {$index % [llength $ties]}]]
            incr index
        }

        # A dont_touch flop stops the clock tree builder, so the flop is left free.
        foreach name $kept { set_dont_touch [get_cells $name] }
        foreach net $ties { set_dont_touch [get_nets [$net getName]] }
        incr groups
    }
}

puts [format "spares: %d groups of %d grid points at %.1f um, %d cells, %.1f um2" $groups [expr {$columns * $rows}] \
          $spare_pitch $cells [expr {double($area) / $dbu / $dbu}]]
puts "spares: dropped [llength $dropped] grid points: $dropped"

save_stage 9_spares
