source flow/common.tcl
load_stage 5_taps

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6, and the mesh that carries the current across the block
# on M8 and M9, whose straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains Core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing 1.0 -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing 1.0 -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M6 and M8 both run across, so M7 straps join them. A via stack from M5 or M6 straight to M8 has
# pads on M6 and M7 that break the kit's width and enclosure rules. The default V6 and V8 arrays
# break its via spacing rules, so their cuts get a wider pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# Every macro has its supply on horizontal M4 stripes. M5 straps cross them, kept clear of the
# pin edge.
define_pdn_grid -name macros -macro -cells [list $op_macro $tag_macro] -voltage_domains Core \
    -orient {R0 MY} -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# CHECK
# The kit gives M8 and M9 no resistance, which stops the grid analysis, so they get a small one.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 6_grid
