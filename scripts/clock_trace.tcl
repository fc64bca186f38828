source flow/common_back.tcl
set ::clock_tree_built 1
# The routed layout is timed on extracted wires, an earlier stage on the placement estimate.
set stage final
if {[info exists ::env(TRACE_STAGE)]} { set stage $::env(TRACE_STAGE) }
load_corners $stage $func_sdc
set routed [expr {$stage eq "final"}]
if {$routed} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trace_dir $::env(TRACE_DIR)
set label $::env(TRACE_LABEL)
file mkdir $trace_dir

proc lookup {table key fallback} {
    if {[dict exists $table $key]} { return [dict get $table $key] }
    return $fallback
}

proc plain {name} { string map {\\ ""} $name }

proc microns {value} { expr {double($value) / $::dbu} }

proc center {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ARRIVALS
# Midway between the early and late arrival at SS, as the clock report takes them, so that the
# stage delays below add up to its figures.
proc arrival {name} {
    if {[info exists ::arrivals($name)]} { return $::arrivals($name) }
    with_output_to_variable text { report_arrival -scene ss -digits 3 [get_pins $name] }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no clk arrival at $name"
    }
    set ::arrivals($name) [expr {($early + $late) / 2}]
}

proc port_arrival {} {
    with_output_to_variable text { report_arrival -scene ss -digits 3 [get_ports clk] }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no clk arrival at the port" }
    expr {($early + $late) / 2}
}

proc net_load {net_name} {
    with_output_to_variable text { report_net -digits 3 $net_name }
    if {![regexp {Total capacitance: ([0-9.]+)-([0-9.]+)} $text -> low high]} {
        if {![regexp {Total capacitance: ([0-9.]+)} $text -> high]} { error "no capacitance for $net_name" }
    }
    return $high
}

# A stage before routing has no wires, and its lengths read 0.
proc wire_length {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} { return [microns [$wire getLength]] }
    if {$::routed} { error "net [$net getName] has no routed wire" }
    return 0.0
}

# TREE WALK
# Every cell below the clk port is visited once, with the cell that drives it and its level, the
# number of cells between the port and its output.
set clock_port [$block findBTerm clk]
set queue [list [list [$clock_port getNet] "" 0]]
set tree_cells {}
set flop_pins {}
set macro_pins {}
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net parent level
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        set name [$inst getName]
        if {[$master isBlock]} {
            lappend macro_pins $name $parent
            continue
        }
        set cell [$master getName]
        if {[string match BUF* $cell] && $pin eq "A"} {
            set output Y
        } elseif {[string match ICG* $cell] && $pin eq "CLK"} {
            set output GCLK
        } elseif {$pin eq "CLK"} {
            lappend flop_pins $name $parent
            continue
        } else {
            error "clk reaches $name/$pin ($cell)"
        }
        dict set tree_cells $name [dict create parent $parent level [expr {$level + 1}] cell $cell \
            input $pin output $output]
        set next [[$inst findITerm $output] getNet]
        lappend queue [list $next $name [expr {$level + 1}]]
    }
}

proc ancestors {name} {
    set chain {}
    while {$name ne ""} {
        set chain [linsert $chain 0 $name]
        set name [dict get $::tree_cells $name parent]
    }
    return $chain
}

# CELL ROLES
# The first gate below the port is a root gate, any gate below it a load-enable gate. A cell
# whose subtree holds macros and no flops belongs to the macro tree.
dict for {name data} $tree_cells { dict set tree_cells $name flops 0 }
foreach {flop parent} $flop_pins {
    foreach name [ancestors $parent] { dict set tree_cells $name flops 1 }
}
dict for {name data} $tree_cells {
    set gates 0
    foreach above [lrange [ancestors $name] 0 end-1] {
        if {[string match ICG* [dict get $tree_cells $above cell]]} { incr gates }
    }
    set cell [dict get $data cell]
    if {![dict get $data flops]} {
        set role macro_tree
    } elseif {[string match ICG* $cell]} {
        set role [expr {$gates ? "enable_gate" : "root_gate"}]
    } else {
        set role [lindex {trunk subtree leaf} [expr {min($gates, 2)}]]
    }
    dict set tree_cells $name role $role
}

# FLOP ARRIVALS
set times {}
set latest ""
foreach {flop parent} $flop_pins {
    set time [arrival $flop/CLK]
    lappend times $time
    if {$latest eq "" || $time > [lindex $latest 1]} { set latest [list $flop $time] }
}
set count [llength $times]
set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
set summary [open $trace_dir/$label.summary.txt w]
puts $summary [format "flops %d, arrival min %.1f, mean %.1f, max %.1f ps at SS" $count \
    [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
puts $summary [format "latest %s at %.1f ps" [plain [lindex $latest 0]] [lindex $latest 1]]
set macro_times [lmap {macro parent} $macro_pins { arrival $macro/clk }]
puts $summary [format "macro clock pins %d, arrival min %.1f, mean %.1f, max %.1f ps" [llength $macro_times] \
    [tcl::mathfunc::min {*}$macro_times] [expr {[tcl::mathop::+ {*}$macro_times] / [llength $macro_times]}] \
    [tcl::mathfunc::max {*}$macro_times]]

# COUNTS BY LEVEL AND ROLE
set levels [open $trace_dir/$label.levels.tsv w]
puts $levels "role\tlevel\tcell\tcount"
set tally {}
dict for {name data} $tree_cells {
    dict incr tally [list [dict get $data role] [dict get $data level] [dict get $data cell]]
}
foreach key [lsort -index 1 -integer [lsort [dict keys $tally]]] {
    puts $levels [join [concat $key [dict get $tally $key]] \t]
}
close $levels

set role_tally {}
set role_wire {}
dict for {name data} $tree_cells {
    set role [dict get $data role]
    dict incr role_tally $role
    set net [[[$block findInst $name] findITerm [dict get $data output]] getNet]
    dict set role_wire $role [expr {[lookup $role_wire $role 0.0] + [wire_length $net]}]
}
set port_wire [wire_length [$clock_port getNet]]
puts $summary [format "port net wire %.1f um" $port_wire]
foreach role {trunk root_gate subtree enable_gate leaf macro_tree} {
    puts $summary [format "%-12s %4d cells, %8.1f um of wire on their outputs" $role \
        [lookup $role_tally $role 0] [lookup $role_wire $role 0.0]]
}
set flop_wire [expr {$port_wire + [tcl::mathop::+ {*}[lmap role {trunk root_gate subtree enable_gate leaf} \
    { lookup $role_wire $role 0.0 }]]}]
puts $summary [format "register tree wire %.1f um, with the macro tree %.1f um" $flop_wire \
    [expr {$flop_wire + [lookup $role_wire macro_tree 0.0]}]]

# SEGMENTS OVER ALL FLOPS
# Each flop's arrival split at its root gate and load-enable gate, averaged over the flops of
# each kind of path.
set segments {}
foreach {flop parent} $flop_pins {
    set chain [ancestors $parent]
    set gates {}
    foreach name $chain {
        if {[string match ICG* [dict get $tree_cells $name cell]]} { lappend gates $name }
    }
    set marks {}
    foreach gate $gates { lappend marks [arrival $gate/CLK] [arrival $gate/GCLK] }
    set points [concat 0.0 $marks [arrival $flop/CLK]]
    set parts [lmap a [lrange $points 0 end-1] b [lrange $points 1 end] { expr {$b - $a} }]
    set kind [llength $gates]
    set cells [llength $chain]
    dict lappend segments $kind [concat $cells $parts]
}
puts $summary "flop paths by number of gates: count, mean cells, then mean delay of each segment (ps)"
puts $summary "  segments alternate: buffers and wire above a gate, the gate itself, ..., buffers and wire to the flop"
foreach kind [lsort -integer [dict keys $segments]] {
    set rows [dict get $segments $kind]
    set sums [lrepeat [llength [lindex $rows 0]] 0.0]
    foreach row $rows { set sums [lmap s $sums v $row { expr {$s + $v} }] }
    set means [lmap s $sums { format %.2f [expr {$s / [llength $rows]}] }]
    set total [tcl::mathop::+ {*}[lrange $means 1 end]]
    puts $summary [format "  %d gates: %d flops, %s cells, segments %s, arrival %.2f" $kind [llength $rows] \
        [lindex $means 0] [lrange $means 1 end] $total]
}

# PATHS TO CHOSEN SINKS
lassign [center [$block findInst [lindex [ancestors [dict get [dict create {*}$flop_pins] [lindex $latest 0]]] 0]]] \
    root_x root_y
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
puts $summary [format "clk port at %.1f %.1f um, root buffer at %.1f %.1f um" $port_x $port_y $root_x $root_y]

# Slews are the latest of both corners, which are SS's.
set sinks [list [lindex $latest 0]]
if {[info exists ::env(TRACE_SINKS)]} {
    foreach sink $::env(TRACE_SINKS) { lappend sinks [string map {[ \\[ ] \\]} $sink] }
}
set flop_parents [dict create {*}$flop_pins]
set path_file [open $trace_dir/$label.path.tsv w]
puts $path_file "sink\tlevel\tinstance\tcell\trole\tx_um\ty_um\tinput_ps\toutput_ps\tcell_ps\twire_ps\tfanout\tload_ff\twire_um\tslew_ps"
foreach sink $sinks {
    if {![dict exists $flop_parents $sink]} { error "$sink is not a clk flop" }
    set chain [ancestors [dict get $flop_parents $sink]]
    set previous [port_arrival]
    set port_net [$clock_port getNet]
    puts $path_file [join [list [plain $sink] 0 clk port port $port_x $port_y 0.0 [format %.2f $previous] \
        [format %.2f $previous] [format %.2f [expr {[arrival [lindex $chain 0]/A] - $previous}]] \
        [llength [$port_net getITerms]] [format %.2f [net_load clk]] [format %.1f [wire_length $port_net]] \
        [format %.1f [get_property [get_ports clk] slew_max_rise]]] \t]
    foreach name $chain next [concat [lrange $chain 1 end] [list $sink]] {
        set data [dict get $tree_cells $name]
        set inst [$block findInst $name]
        set input [arrival $name/[dict get $data input]]
        set output [arrival $name/[dict get $data output]]
        if {$next eq $sink} {
            set next_pin $sink/CLK
        } else {
            set next_pin $next/[dict get $tree_cells $next input]
        }
        set net [[$inst findITerm [dict get $data output]] getNet]
        lassign [center $inst] x y
        puts $path_file [join [list [plain $sink] [dict get $data level] [plain $name] [dict get $data cell] [dict get $data role] \
            [format %.1f $x] [format %.1f $y] [format %.2f $input] [format %.2f $output] \
            [format %.2f [expr {$output - $input}]] [format %.2f [expr {[arrival $next_pin] - $output}]] \
            [expr {[llength [$net getITerms]] - 1}] [format %.2f [net_load [$net getName]]] [format %.1f [wire_length $net]] \
            [format %.1f [get_property [get_pins $name/[dict get $data output]] slew_max_rise]]] \t]
    }
    lassign [center [$block findInst $sink]] x y
    puts $path_file [join [list [plain $sink] end [plain $sink] flop sink [format %.1f $x] [format %.1f $y] \
        [format %.2f [arrival $sink/CLK]] {} {} {} {} {} {} [format %.1f [get_property [get_pins $sink/CLK] slew_max_rise]]] \t]
}
close $path_file

# GATE PLACES
set gates_file [open $trace_dir/$label.gates.tsv w]
puts $gates_file "instance\tcell\trole\tlevel\tx_um\ty_um\tclk_ps\tgclk_ps\tfanout\tload_ff\twire_um"
dict for {name data} $tree_cells {
    if {![string match *gate [dict get $data role]]} continue
    set inst [$block findInst $name]
    set net [[$inst findITerm GCLK] getNet]
    lassign [center $inst] x y
    puts $gates_file [join [list [plain $name] [dict get $data cell] [dict get $data role] [dict get $data level] \
        [format %.1f $x] [format %.1f $y] [format %.2f [arrival $name/CLK]] [format %.2f [arrival $name/GCLK]] \
        [expr {[llength [$net getITerms]] - 1}] [format %.2f [net_load [$net getName]]] [format %.1f [wire_length $net]]] \t]
}
close $gates_file

# EVERY TREE CELL
set cells_file [open $trace_dir/$label.cells.tsv w]
puts $cells_file "instance\tcell\trole\tlevel\tparent\tx_um\ty_um\tinput_ps\toutput_ps\tfanout\tload_ff\twire_um"
dict for {name data} $tree_cells {
    set inst [$block findInst $name]
    set net [[$inst findITerm [dict get $data output]] getNet]
    lassign [center $inst] x y
    puts $cells_file [join [list [plain $name] [dict get $data cell] [dict get $data role] [dict get $data level] \
        [plain [dict get $data parent]] [format %.1f $x] [format %.1f $y] \
        [format %.2f [arrival $name/[dict get $data input]]] [format %.2f [arrival $name/[dict get $data output]]] \
        [expr {[llength [$net getITerms]] - 1}] [format %.2f [net_load [$net getName]]] [format %.1f [wire_length $net]]] \t]
}
close $cells_file

# FLOPS
set flops_file [open $trace_dir/$label.flops.tsv w]
puts $flops_file "flop\tparent\tx_um\ty_um\tarrival_ps"
foreach {flop parent} $flop_pins {
    lassign [center [$block findInst $flop]] x y
    puts $flops_file [join [list [plain $flop] [plain $parent] [format %.1f $x] [format %.1f $y] [format %.3f [arrival $flop/CLK]]] \t]
}
close $flops_file
close $summary
puts "trace: $label written to $trace_dir"
