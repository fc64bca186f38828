source flow/settings.tcl
source flow/settings_back.tcl
set views $::env(VIEWS_DIR)
set work $::env(CHECK_DIR)
set corner $::env(CHECK_CORNER)
set side $::env(SWEEP_SIDE)
set ports $::env(SWEEP_PORTS)
set slews $::env(SWEEP_SLEWS)

# ONE SIDE
# The routed netlist with its parasitics, or the test top with the block's raw model, timed with
# the standalone functional constraints of the corner.
foreach lib [dict get [dict create ss $slow_libs ff $fast_libs] $corner] { read_liberty $lib }
if {$side eq "flat"} {
    read_verilog $views/uoc.v
    link_design uoc
    read_spef $views/uoc_$corner.spef
    set clock_pin [get_ports clk]
} else {
    read_liberty $::env(VIEWS_WORK)/raw_uoc_$corner.lib
    read_verilog $work/views_top.v
    link_design views_top
    set clock_pin [get_pins u_uoc/clk]
}
set ::clock_tree_built 1

# CONSTRAINTS
# The clock port and the swept ports lose their driving cell, so that their slews are the ones
# set below alone. The slew that is not swept stays at FIXED_SLEW. SWEEP_FREE names more inputs
# whose driving cell is taken off, at a slew of 0.
set file [open $views/uoc_func_$corner.sdc]
set text [read $file]
close $file
set driver {set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]}
if {[string first $driver $text] < 0} { error "the standalone constraints have no driving cell line" }
set free [list clk {*}$ports]
if {[info exists ::env(SWEEP_FREE)]} { lappend free {*}$::env(SWEEP_FREE) }
set text [string map [list $driver [string map [list {[all_inputs]} "\[delete_from_list \[all_inputs\] \[get_ports {$free}\]\]"] $driver]] $text]
set sdc [open $work/sweep_${side}_$corner.sdc w]
puts -nonewline $sdc $text
close $sdc
read_sdc $work/sweep_${side}_$corner.sdc

# SWEEP
# Each path report gives the slews at the block's pins and the check's own setup time: the
# model's table at the test top, the capturing cell's when flat.
set swept $::env(SWEEP_PIN)
set fixed $::env(FIXED_SLEW)
set output [open $work/sweep_${side}_${swept}_$corner.tsv w]
puts $output "side\tcorner\tswept\tslew_ps\tport\tslack_ps\tlibrary_setup_ps\tclock_pin_slew_ps\tdata_pin_slew_ps\tendpoint"
foreach slew $slews {
    foreach name $ports {
        if {$swept eq "clock"} {
            set_input_transition $slew [get_ports clk]
            set_input_transition $fixed [get_ports $name]
        } else {
            set_input_transition $fixed [get_ports clk]
            set_input_transition $slew [get_ports $name]
        }
        sta::redirect_string_begin
        report_checks -from [get_ports $name] -path_delay max -fields {slew input_pin} -digits 3
        set report [sta::redirect_string_end]
        set file [open $work/sweep_${side}_${swept}_${corner}_${slew}_[string map {[ _ ] {}} $name].rpt w]
        puts $file $report
        close $file
        if {![regexp -line {^\s*(-?[0-9.]+)\s+slack} $report -> slack]} { error "no slack for $name at $slew ps" }
        if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+library setup time} $report -> setup]} {
            error "no library setup time for $name at $slew ps"
        }
        if {![regexp -line {^Endpoint: (\S+)} $report -> endpoint]} { error "no endpoint for $name at $slew ps" }
        set data_pin [expr {$side eq "flat" ? [get_ports $name] : [get_pins u_uoc/$name]}]
        set clock_slew [format %.2f [get_property $clock_pin slew_max]]
        set data_slew [format %.2f [get_property $data_pin slew_max]]
        puts $output [join [list $side $corner $swept $slew $name $slack $setup $clock_slew $data_slew $endpoint] \t]
    }
}
close $output
