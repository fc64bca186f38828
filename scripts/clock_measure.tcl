source flow/common_back.tcl
set corner $::env(MEASURE_CORNER)
set mode $::env(MEASURE_MODE)
set output $::env(MEASURE_DIR)

# DESIGN AT ONE CORNER
# The corner's own cell libraries, with the sequential library taken from the copy without the
# condition on the clock gate's clock arc, as sign-off reads it. The macros have one view.
set libraries [lmap lib $slow_libs { string map [list _SS_ _[string toupper $corner]_] $lib }]
set libraries [lmap lib $libraries {
    set copy $::env(MEASURE_LIBERTY)/[file tail $lib]
    expr {[file exists $copy] ? $copy : $lib}
}]
foreach lib $libraries {
    if {![file exists $lib]} { error "no library $lib at $corner" }
    read_liberty $lib
}
if {![file exists $build/final.odb]} { error "no routed database $build/final.odb" }
read_db $build/final.odb
if {![file exists $::env(MEASURE_SPEF)]} { error "no extraction $::env(MEASURE_SPEF)" }
read_spef $::env(MEASURE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MEASURE_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc arrival {pin clock} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising $clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# Routed length of a net from its wire, 0 for a net that has none.
proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} { return 0.0 }
    expr {double([$wire getLength]) / $::dbu}
}

# Wire and pin load of a net from the extraction, with each load's own pin capacitance.
proc net_load {name} {
    with_output_to_variable text { report_net -digits 3 [get_nets $name] }
    if {![regexp {Wire capacitance: ([-0-9.]+)} $text -> wire]} { error "no wire capacitance on $name" }
    if {![regexp {Pin capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} { error "no pin capacitance on $name" }
    if {$high eq ""} { set high $low }
    set loads {}
    set section ""
    foreach line [split $text \n] {
        if {[regexp {^(Driver|Load) pins} $line -> section]} continue
        if {$section eq "Load" && [regexp {^\s*(\S+) input \((\S+)\) ([0-9.]+)(?:-([0-9.]+))?} $line -> pin master pin_low pin_high]} {
            lappend loads $pin [expr {$pin_high eq "" ? $pin_low : $pin_high}]
        }
    }
    list $wire $high $loads
}

# CLOCK STRUCTURE
# Each tree is walked from its port through buffers, inverters and clock gates. A gate met on the
# free-running part is a root gate, one behind a root gate a load-enable gate, whose nets are the
# leaves. The level of a cell counts the cells from the port, the first being 1.
proc kind_of {inst} {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} { return macro }
    if {[string match ICG* $master]} { return gate }
    if {[regexp {^(INV|CKINV)} $master]} { return inverter }
    if {[regexp {^(BUF|HB|CKBUF)} $master]} { return buffer }
    return flop
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return ""
}

set cells {}
set sinks {}
proc walk {clock net level region branch parent} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        set kind [kind_of $inst]
        set pin [$iterm getMTerm]
        if {$kind in {macro flop}} {
            lappend ::sinks [list $clock $kind $name/[$pin getName] $level $region $branch $parent]
            continue
        }
        if {$kind eq "gate" && [$pin getName] ne "CLK"} {
            lappend ::sinks [list $clock gate_input $name/[$pin getName] $level $region $branch $parent]
            continue
        }
        set below $region
        set own_branch $branch
        if {$kind eq "gate"} {
            if {$region eq "ungated"} {
                set cell_region root_gate
                set below gated
                set own_branch $name
            } else {
                set cell_region load_gate
                set below leaf
            }
        } else {
            set cell_region $region
        }
        set driven [output_net $inst]
        lappend ::cells [list $clock [expr {$level + 1}] $name [[$inst getMaster] getName] $kind $cell_region $own_branch \
                             $parent [expr {$driven eq "" ? "" : [$driven getName]}]]
        if {$driven ne ""} { walk $clock $driven [expr {$level + 1}] $below $own_branch $name }
    }
}

set clocks {clk apb_clk}
foreach clock $clocks {
    set port [$block findBTerm $clock]
    if {$port eq "NULL"} { error "no port $clock" }
    lappend cells [list $clock 0 $clock port port ungated free "" [[$port getNet] getName]]
    walk $clock [$port getNet] 0 ungated free $clock
}

# A free-running buffer whose sinks are all macros belongs to the macro tree.
set macro_only {}
foreach sink $sinks {
    lassign $sink clock kind pin level region branch parent
    dict lappend sink_kinds $parent $kind
}
set children {}
foreach cell $cells { dict lappend children [lindex $cell 7] [lindex $cell 2] }
proc only_macros {name} {
    if {[dict exists $::macro_memo $name]} { return [dict get $::macro_memo $name] }
    set kinds [expr {[dict exists $::sink_kinds $name] ? [lsort -unique [dict get $::sink_kinds $name]] : {}}]
    set result [expr {$kinds in {{} macro}}]
    if {[dict exists $::children $name]} {
        foreach child [dict get $::children $name] { if {![only_macros $child]} { set result 0 } }
    } elseif {![llength $kinds]} {
        set result 0
    }
    dict set ::macro_memo $name $result
    return $result
}
set macro_memo {}

if {"tree" in $::env(MEASURE_PARTS)} {
    set file [open $output/tree_$corner.tsv w]
    puts $file "clock\tlevel\tcell\tmaster\tkind\tregion\tbranch\tparent\tnet\tfanout\twire_um\twire_ff\tpin_ff\tcell_pin_ff\tgate_pin_ff\tsink_pin_ff\tarrival_ps"
    set cell_names {}
    foreach cell $cells { dict set cell_names [lindex $cell 2] [lindex $cell 4] }
    foreach cell $cells {
        lassign $cell clock level name master kind region branch parent net_name
        if {$kind in {buffer inverter} && $region eq "ungated" && [only_macros $name]} { set region macro }
        if {$net_name eq ""} { error "clock cell $name drives no net" }
        set net [$block findNet $net_name]
        lassign [net_load $net_name] wire pin loads
        set cell_pins 0.0
        set sink_pins 0.0
        set gate_pins 0.0
        foreach {load value} $loads {
            if {[dict exists $cell_names [file dirname $load]]} {
                set cell_pins [expr {$cell_pins + $value}]
                if {[dict get $cell_names [file dirname $load]] eq "gate"} { set gate_pins [expr {$gate_pins + $value}] }
            } else {
                set sink_pins [expr {$sink_pins + $value}]
            }
        }
        if {$kind eq "port"} {
            set time [arrival [get_ports $clock] $clock]
        } else {
            set time [arrival [get_pins $name/[expr {$kind eq "gate" ? "GCLK" : "Y"}]] $clock]
        }
        puts $file [join [list $clock $level $name $master $kind $region $branch $parent $net_name \
                              [expr {[llength $loads] / 2}] [format %.3f [wire_length $net]] $wire $pin \
                              [format %.3f $cell_pins] [format %.3f $gate_pins] [format %.3f $sink_pins] [format %.3f $time]] \t]
    }
    close $file

    set file [open $output/sinks_$corner.tsv w]
    puts $file "clock\tkind\tpin\tlevel\tregion\tbranch\tparent\tarrival_ps"
    foreach sink $sinks {
        lassign $sink clock kind pin level region branch parent
        if {$kind eq "gate_input"} continue
        if {$kind eq "macro"} { set branch macro }
        puts $file [join [list $clock $kind $pin $level $region $branch $parent [format %.3f [arrival [get_pins $pin] $clock]]] \t]
    }
    close $file
}

# HOLD ENDS
# The worst paths of each group, and every end within the goal, one path to an end.
if {"hold" in $::env(MEASURE_PARTS)} {
    report_checks -path_delay min -format json -group_path_count $::env(MEASURE_WORST) -endpoint_path_count 1 \
        -sort_by_slack > $output/hold_${mode}_${corner}_worst.json
    report_checks -path_delay min -format json -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $::env(MEASURE_HOLD_GOAL) > $output/hold_${mode}_${corner}_below.json
}
puts "measure: $corner $mode, [llength $cells] clock cells, [llength $sinks] sinks"
