source flow/common.tcl
load_stage 3_macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc bits {name first last} {
    set step [expr {$last >= $first ? 1 : -1}]
    set names {}
    for {set bit $first} {$bit != $last + $step} {incr bit $step} { lappend names "$name\[$bit\]" }
    return $names
}

# Pins go in the given order, evenly over a share of the edge: west to east on the north and
# south edges, north to south on the west and east edges.
proc place_edge {edge pins from to} {
    set count [llength $pins]
    set index 0
    foreach pin $pins {
        set share [expr {$count == 1 ? ($from + $to) / 2.0 : $from + ($to - $from) * $index / ($count - 1.0)}]
        set vertical [lindex $::pin_layers_vertical [expr {$index % 2}]]
        set horizontal [lindex $::pin_layers_horizontal [expr {$index % 2}]]
        switch $edge {
            north { set layer $vertical;   set xy [list [expr {$share * $::die_width}] $::die_height] }
            south { set layer $vertical;   set xy [list [expr {$share * $::die_width}] 0] }
            west  { set layer $horizontal; set xy [list 0 [expr {(1 - $share) * $::die_height}]] }
            east  { set layer $horizontal; set xy [list $::die_width [expr {(1 - $share) * $::die_height}]] }
        }
        place_pin -pin_name $pin -layer $layer -location $xy -force_to_die_boundary
        incr index
    }
}

# NORTH
# The lookup address lands over the tag pair in the west half, and clk enters mid-north.
place_edge north [concat lkp_valid lkp_ready lkp_flush [bits lkp_addr 0 47]] 0.10 0.44
place_edge north {clk} 0.50 0.50
place_edge north {rst_n rsp_valid rsp_hit} 0.53 0.57

# WEST
# Op slots 0 to 3 are written into the north row and 4 to 7 into the south row, and the
# immediates into the middle band.
place_edge west [concat fill_valid fill_ready [bits fill_last 0 2] [bits fill_addr 0 47] [bits fill_ops 0 255] \
                     [bits fill_imm 0 63] [bits fill_ops 256 511]] 0.02 0.98

# EAST
place_edge east [concat [bits ren_ops 0 359] ren_valid ren_ready [bits ren_last 0 2] [bits ren_addr 0 47] \
                     [bits ren_imm 0 63] [bits ren_ops 360 719]] 0.02 0.98

# SOUTH
# Each clk chain has its pins under its own part of the core. The APB port, the scan enable and
# the apb_clk chain sit together in the middle.
set west_chains {}
for {set chain 0} {$chain < 8} {incr chain} { lappend west_chains "scan_in\[$chain\]" "scan_out\[$chain\]" }
set east_chains {}
for {set chain 8} {$chain < 15} {incr chain} { lappend east_chains "scan_in\[$chain\]" "scan_out\[$chain\]" }
place_edge south $west_chains 0.03 0.40
place_edge south [concat apb_clk apb_rst_n apb_psel apb_penable apb_pwrite [bits apb_paddr 0 11] \
                      [bits apb_pwdata 0 31] [bits apb_prdata 0 31] apb_pready apb_pslverr \
                      scan_en {scan_in[15]} {scan_out[15]}] 0.42 0.58
place_edge south $east_chains 0.60 0.97

save_stage 4_pins
