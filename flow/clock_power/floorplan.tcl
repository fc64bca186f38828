source flow/common.tcl
source flow/clock_power/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
read_libraries
read_verilog $build/synth/uoc.v
link_design uoc
read_sdc $flow_sdc

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
puts [format "floorplan: die %.2f x %.2f um" $die_width $die_height]

source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

save_stage 2_floorplan
