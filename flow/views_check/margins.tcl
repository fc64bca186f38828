source flow/settings.tcl
source flow/settings_back.tcl
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set check $::env(CHECK_DIR)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set side $::env(MARGIN_SIDE)
set slews $::env(MARGIN_SLEWS)
set clock_slew $::env(MARGIN_CLOCK_SLEW)

# ONE SIDE
# The routed netlist with its parasitics, or a top that holds the block's raw model alone. Shift
# mode reads the copy of the sequential library whose clock gates pass the clock with the test
# enable held high.
set libs [dict get [dict create ss $slow_libs ff $fast_libs] $corner]
if {$mode eq "shift"} {
    set libs [lmap lib $libs {
        expr {[string match *_SEQ_* $lib] ? "$work/liberty/[file tail $lib]" : $lib}
    }]
}
foreach lib $libs { read_liberty $lib }
if {$side eq "flat"} {
    read_verilog $views/uoc.v
    link_design uoc
    read_spef $views/uoc_$corner.spef
} else {
    read_liberty $work/raw_[dict get [dict create func uoc_$corner shift uoc_shift_$corner] $mode].lib
    set file [open $views/uoc.v]
    set text [read $file]
    close $file
    set ports {}
    set declarations {}
    foreach {-> direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $text] {
        lappend ports $name
        lappend declarations "  $direction $range$name;"
    }
    if {![llength $ports]} { error "no port declarations in $views/uoc.v" }
    set top [open $check/margin_top_${mode}_$corner.v w]
    puts $top "module margin_top ([join $ports {, }]);"
    puts $top [join $declarations \n]
    puts $top "  uoc u_uoc ([join [lmap name $ports { string cat .$name ($name) }] {, }]);"
    puts $top "endmodule"
    close $top
    read_verilog $check/margin_top_${mode}_$corner.v
    link_design margin_top
}
set ::clock_tree_built 1

# CONSTRAINTS
# The standalone constraints of the corner, with no driving cell, so that every input's slew is
# the one set below.
set file [open $views/uoc_${mode}_$corner.sdc]
set text [read $file]
close $file
set driver {set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]}
if {[string first $driver $text] < 0} { error "the standalone constraints have no driving cell line" }
set sdc [open $check/margin_${side}_${mode}_$corner.sdc w]
puts -nonewline $sdc [string map [list $driver ""] $text]
close $sdc
read_sdc $check/margin_${side}_${mode}_$corner.sdc

# SETUP SLACK OF EVERY INPUT
# Both clocks keep one slew, since the model's error was seen not to move with it. Every data
# input takes each slew of the sweep in turn. An input's worst setup slack is its own slack as a
# startpoint. An input that starts no timed path is written as none, since its own slack then
# counts from a required time of zero.
set clocks [get_ports {clk apb_clk}]
set inputs [lsort [lmap port [delete_from_list [all_inputs] $clocks] { get_full_name $port }]]
set_input_transition $clock_slew $clocks
set output [open $check/margin_${side}_${mode}_$corner.tsv w]
puts $output "side\tmode\tcorner\tslew_ps\tport\tsetup_slack_ps"
set timed {}
foreach slew $slews {
    set_input_transition $slew [get_ports $inputs]
    foreach name $inputs {
        if {![dict exists $timed $name]} {
            dict set timed $name [llength [find_timing_paths -from [get_ports $name] -path_delay max -group_path_count 1]]
        }
        set slack [get_property [get_ports $name] slack_max]
        set slack [expr {[dict get $timed $name] ? [format %.3f $slack] : "none"}]
        puts $output [join [list $side $mode $corner $slew $name $slack] \t]
    }
}
close $output
