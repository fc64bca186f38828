# PLATFORM
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_64x256.lef]
# Flops and clock gates exist in RVT alone, since no other SEQ view is read. Repairs may use LVT
# logic, and SLVT only in the last pass of setup repair, which keeps it far under the
# specification's 25% of cells.
set slow_libs [list \
    $platform/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
    $platform/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/fakeram_256x64.lib \
    $platform/lib/NLDM/fakeram7_64x256.lib]
set site asap7sc7p5t
# Repairs keep to cells that have a scan twin, as synthesis does.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* *_ASAP7_75t_SL}
set slvt_cells *_ASAP7_75t_SL
set slvt_use last_pass       ;# or all: SLVT free to every repair, where dont_use leaves it out
set flow_sdc constraints/uoc_flow.sdc
set func_sdc constraints/uoc_func.sdc

# FLOORPLAN
set core_utilization 0.52    ;# cells with their scan twins, taps and macros over the core
set core_aspect 1.5          ;# width over height
set core_margin_x 3.24       ;# die edge to core on the west and east, 60 sites
set core_margin_y 2.16       ;# on the north and south, 8 rows
# The outline comes from a starting utilization (utilization) or from an upper bound on the die
# in um2 (area). The placed design, repair buffers included, must lie in its window in percent.
set outline_rule {utilization 0.52}
set placed_utilization {50 60}

# MACROS
set op_macro fakeram_256x64
set tag_macro fakeram7_64x256
set macro_channel 12.0       ;# routing-only channel between the facing halves of a pair
set macro_halo 1.08          ;# four rows kept clear around every macro, outside the channels
set fill_share 0.45          ;# share of the width left beside the slot rows that goes to the west strip
set pair_gap 2.16            ;# between the backs of two pairs, two halos

# PINS
set pin_layers_horizontal {M4 M6}  ;# west and east edges, alternating
set pin_layers_vertical {M5 M7}    ;# north and south edges, alternating

# TAPS
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# GRID
set rail_width 0.018
set strap_pitch 5.4          ;# M5 and M6 straps over the rows
set mesh_pitch 20.0          ;# M8 and M9 mesh
set mesh_width 1.6

# SCAN
set scan_chains 16
set scan_apb_chain 15        ;# the apb_clk registers have this chain to themselves
set scan_flops {DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
                DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R DFFLQNx1_ASAP7_75t_R SDFLx1_ASAP7_75t_R
                DFFLQNx2_ASAP7_75t_R SDFLx2_ASAP7_75t_R DFFLQNx3_ASAP7_75t_R SDFLx3_ASAP7_75t_R}
set scan_out_buffer BUFx2_ASAP7_75t_R

# PLACEMENT
set place_density 0.62
set setup_margin 40           ;# ps, the flops' spread behind their mean that the clock tree may leave

# ROUTING LAYERS
# Signals stay on M1 to M7 and M8/M9 carry the power mesh only. Cells reach M1 through their own
# pins, so routing starts on M2.
set signal_layers M2-M7
set clock_layers M4-M7
