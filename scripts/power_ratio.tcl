source flow/settings.tcl
set output $::env(POWER_OUTPUT)

# DESIGN
foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
if {[info exists ::env(POWER_DEF)]} {
    read_def $::env(POWER_DEF)
} else {
    read_verilog $::env(POWER_NETLIST)
    link_design uoc
}
read_sdc $::env(POWER_SDC)

# PARASITICS
# Extracted wires where a SPEF is given, else wires estimated from the placement, else pin loads
# alone.
source $platform/setRC.tcl
if {[info exists ::env(POWER_SPEF)]} {
    read_spef $::env(POWER_SPEF)
    set wires extracted
} elseif {[info exists ::env(POWER_DEF)]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    estimate_parasitics -placement
    set wires placement
} else {
    set wires none
}

# ACTIVITY
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]

# CLOCK STRUCTURE
# Each clock pin of a register, clock gate or macro is followed back through buffers and inverters
# to a clock gate or a port. Buffers passed below a gate belong to its gated branch, the others to
# the free-running tree of the port, which serves macros, registers or both.
set tree [dict create]
proc follow_clock {pin sink} {
    global tree
    set passed {}
    set gated 0
    set state ""
    while 1 {
        set net [get_nets -quiet -of_objects $pin]
        set driver ""
        if {$net ne ""} { set driver [get_pins -quiet -of_objects $net -filter "direction == output"] }
        if {$driver eq ""} {
            set port ""
            if {$net ne ""} { set port [get_ports -quiet -of_objects $net] }
            if {$state eq ""} {
                set root [expr {$port eq "" ? "none" : [get_full_name $port]}]
                set state free
            }
            break
        }
        set cell [get_cells -of_objects $driver]
        set name [get_full_name $cell]
        set master [get_property $cell ref_name]

        # A buffer seen before gives the state of those below it. Its sinks are added up to the
        # port, which stops at the first buffer that already has them.
        if {[dict exists $tree $name]} {
            lassign [dict get $tree $name] known sinks known_root
            if {$state eq ""} {
                set state $known
                set root $known_root
                if {$known eq "gated"} { set gated 1 }
            }
            if {$sink in $sinks} break
            dict set tree $name [list $known [concat $sinks $sink] $known_root]
            set pin [get_pins -of_objects $cell -filter "direction == input"]
            continue
        }
        if {[string match ICG* $master]} {
            if {$state ne ""} break
            foreach buffer $passed { dict set tree $buffer [list gated $sink none] }
            set passed {}
            set gated 1
            set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            if {$state eq ""} { lappend passed $name }
            set pin [get_pins -of_objects $cell -filter "direction == input"]
        } else {
            if {$state eq ""} {
                set root none
                set state free
            }
            break
        }
    }
    foreach buffer $passed { dict set tree $buffer [list $state $sink $root] }
    return [list $root $gated]
}

# Clock gates first, so that a register's walk can stop at its gate.
set classes [dict create]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        dict set classes [get_full_name $cell] physical
    } elseif {[string match ICG* $master]} {
        set source [follow_clock [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] registers]
        dict set classes [get_full_name $cell] "clock_gate [lindex $source 0]"
    }
}
foreach register [all_registers -edge_triggered] {
    set name [get_full_name $register]
    if {[string match fakeram* [get_property $register ref_name]]} {
        follow_clock [get_pins -of_objects $register -filter "lib_pin_name == clk"] macros
        dict set classes $name macro
        continue
    }
    if {[dict exists $classes $name]} continue
    set source [follow_clock [get_pins -of_objects $register -filter "lib_pin_name == CLK"] registers]
    set kind [expr {[lindex $source 1] ? "gated_flop" : "free_flop"}]
    dict set classes $name "$kind [lindex $source 0]"
}
dict for {name entry} $tree {
    lassign $entry state sinks root
    if {$state eq "gated"} {
        dict set classes $name "clock_tree gated"
    } else {
        dict set classes $name "clock_tree $root [join $sinks +]"
    }
}

# POWER
# Every instance at the typical corner, with its class, for the summary and the breakdown.
report_power -format json -digits 9 > $output.groups.json
report_power -instances [get_cells *] -format json -digits 9 > $output.instances.json
set out [open $output.classes.tsv w]
dict for {name class} $classes { puts $out "$name\t[join $class \t]" }
close $out
set out [open $output.summary.tsv w]
puts $out "wires\t$wires"
puts $out "clock_period_ps\t[get_property [get_clocks clk] period]"
# The net of the clk port has no cell driving it before the clock tree is built, so its switching
# is in neither figure. Its load and activity are listed beside them.
set root [get_nets clk]
puts $out "clock_root_farad\t[$root capacitance [sta::cmd_scene] max]"
set root_load [lindex [get_pins -of_objects $root -filter "direction == input"] 0]
puts $out "clock_root_density\t[lindex [get_property $root_load activity] 0]"
foreach line [split $annotation \n] {
    if {[regexp {^(\w+)\s+(\d+)$} [string trim $line] -> source count]} { puts $out "annotation_$source\t$count" }
}
close $out
