# Run as: gatesyn tools/synth.tcl, with the settings in the environment (see tools.mk).
set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set reports $env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count 8

# LIBRARIES
# Slow corner. The first file sets the time unit (ps), and the macros' views come last. Regular
# threshold by default; SYNTH_VTS may add LVT and SLVT logic cells (the flops stay RVT, since
# only those have scan twins in the flow), and gatesyn then mixes every threshold it is given.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set vts [expr {[info exists env(SYNTH_VTS)] && $env(SYNTH_VTS) ne "" ? $env(SYNTH_VTS) : "RVT"}]
if {[lindex $vts 0] ne "RVT"} { error "SYNTH_VTS must name RVT first, for the flops: $vts" }
set libs {
    asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz
    asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
    asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz
    asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
    asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
}
set cell_lefs [list $env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef]
foreach vt [lrange $vts 1 end] {
    set lef_flavour [dict get {LVT L SLVT SL} $vt]
    lappend libs asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    lappend cell_lefs $env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_${lef_flavour}_1x_220121a.lef
}
lappend libs fakeram_256x64.lib fakeram7_64x256.lib
foreach name $libs {
    read_liberty $lib_dir/$name
}
read_lef $env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach lef $cell_lefs { read_lef $lef }

# ESTIMATE
# SYNTH_FIGURES may replace figures of the layout estimate, such as the price of leakage.
if {[info exists env(SYNTH_FIGURES)] && $env(SYNTH_FIGURES) ne ""} {
    set_layout_estimate -figures $env(SYNTH_FIGURES)
}

# CELLS
# Every register must have a scan twin with the same clock edge, so the flops with a Q output,
# the asynchronous set/reset flop and the latches stay out. Clock gates are ICGx1 only, and the
# scan flops are put in after the floorplan.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_ASAP7_75t_R DFFLQx4_ASAP7_75t_R DFFASRHQNx1_ASAP7_75t_R
    DHLx* DLLx* SDF*
    ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# REGISTERS
# Registers keep their names and their polarity, and constant or equal ones stay, so that the
# sign-off check of the netlist against the RTL can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n apb_rst_n}

# CLOCK GATES
if {$env(SYNTH_CLOCK_GATING)} {
    set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits $env(SYNTH_CLOCK_GATE_BITS)
}

# DESIGN
set parameters {}
foreach assignment $env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $assignment
}
read_rtl -top $top {*}$parameters {*}$env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -effort medium -stages $env(SYNTH_STAGES)
if {$env(SYNTH_CLOCK_GATING)} {
    write_hints $env(SYNTH_STAGES)
}

report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_register_record -flat $reports/synth_registers.tsv
write_netlist -flat $out
