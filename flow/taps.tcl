source flow/common.tcl
load_stage 4_pins

set block [ord::get_db_block]

# CHANNEL ROWS
# The rows under each hard blockage are cut away before the taps go in, so the channels get no
# end caps and no short rows that would need taps of their own.
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        if {[$bounds xMax] <= [$box xMin] || [$bounds xMin] >= [$box xMax]} continue
        if {[$bounds yMax] <= [$box yMin] || [$bounds yMin] >= [$box yMax]} continue
        set name [$row getName]
        set site [$row getSite]
        set step [$row getSpacing]
        set orient [$row getOrient]
        lassign [$row getOrigin] x y
        set sites [$row getSiteCount]
        odb::dbRow_destroy $row
        set left_sites [expr {([$box xMin] - $x) / $step}]
        if {$left_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $left_sites $step
        }
        set skipped [expr {([$box xMax] - $x + $step - 1) / $step}]
        if {$skipped < $sites} {
            odb::dbRow_create $block ${name}_east $site [expr {$x + $skipped * $step}] $y $orient HORIZONTAL \
                [expr {$sites - $skipped}] $step
        }
    }
}

# TAPS
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 5_taps
