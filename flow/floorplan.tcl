source flow/common.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
read_libraries
read_verilog $build/synth/uoc.v
link_design uoc
read_sdc $flow_sdc

# CELL AREA
# The core is sized for the netlist after scan insertion, so each flop counts with its scan twin.
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
proc master_area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}
}
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set name [$master getName]
    if {[dict exists $scan_flops $name]} {
        set master [$db findMaster [dict get $scan_flops $name]]
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

# OUTLINE
# Taps depend on the core size, so the size is worked out three times.
set tap [$db findMaster $tap_cell]
set row_height [expr {double([$tap getHeight]) / $dbu}]
set tap_area 0.0
for {set pass 0} {$pass < 3} {incr pass} {
    set core_area [expr {($cell_area + $macro_area + $tap_area) / $core_utilization}]
    set core_width [expr {sqrt($core_area * $core_aspect)}]
    set core_height [expr {$core_width / $core_aspect}]
    set taps_per_row [expr {ceil($core_width / (2.0 * $tap_distance)) + 2}]
    set tap_area [expr {$core_height / $row_height * $taps_per_row * [master_area $tap]}]
}
set site_width [expr {double([[$tap getSite] getWidth]) / $dbu}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, taps %.1f um2, core %.2f x %.2f um" \
          $cell_area $macro_area $tap_area $core_width $core_height]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# TRACKS
source $platform/openRoad/make_tracks.tcl

# ROUTING LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers

save_stage 2_floorplan
