# CORNERS
# Setup is timed at SS, hold at SS and FF. Each cell library has its FF twin, and the macros have
# one view, which serves both corners under the SDC's 10% derate.
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
                   BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set clock_root_buffer BUFx24_ASAP7_75t_R
set root_gate_cell ICGx5_ASAP7_75t_R
set gate_spot_tolerance 5.0     ;# um, spots this much further from the die centre than the nearest
set clock_wire_layer M5          ;# 19 ohm/um against the platform's 51, for the leaf nets
set clock_max_skew 25            ;# ps, flops alone, the macros on their own tree
set routed_clock_max_skew 20     ;# ps, aim of the routed tree, the macro lead included
set macro_clock_lead 40          ;# ps, macro clock pins ahead of the flop mean
set macro_max_skew 10            ;# ps, among the macros
set macro_root_buffer BUFx12f_ASAP7_75t_R
set macro_delay_buffer BUFx2_ASAP7_75t_R
set lone_clock_buffer BUFx4_ASAP7_75t_R

# TIMING REPAIR
set hold_margin 5                ;# ps, after the tree
set route_hold_margin 10         ;# ps, on global routes, for what detailed routing moves
set routed_hold_margin 2         ;# ps, after detailed routing
set hold_patch_cell HB1xp67_ASAP7_75t_R
# The delay cells are barred with the weak cells by the platform's pattern, but give hold repair
# more delay for their area than any buffer.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ROUTING
# Each threshold voltage has its own implant, so the rows are filled with the cells of the same
# flavour as their neighbours.
set fill_cells {}
foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
