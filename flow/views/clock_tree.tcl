source flow/common.tcl
read_libraries
read_db $build/final.odb
set block [ord::get_db_block]

# TREE WALK
# Each clock is followed from its port through buffers, inverters and clock gates, level by level.
# Every tree cell gets a line with its level and the number of clock gates above it. The sinks are
# counted by level and kind.
proc kind {inst iterm} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return macro }
    set cell [get_lib_cells -quiet */[$master getName]]
    if {![llength $cell]} { return other }
    if {[get_property $cell is_buffer]} { return buffer }
    if {[get_property $cell is_inverter]} { return inverter }
    set port [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]]
    if {![llength $port] || ![get_property $port is_clock]} { return other }
    if {[get_property $cell is_clock_gate]} { return gate }
    if {[get_property $cell is_sequential]} { return flop }
    return other
}

set output [open $::env(VIEWS_WORK)/clock_tree.tsv w]
puts $output "clock\tlevel\tkind\tgates_above\tinstance\tcell\tfanout"
foreach clock {clk apb_clk} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "no net on the clock port $clock" }
    set front [list [list [$port getNet] 0]]
    set level 1
    while {[llength $front]} {
        set next {}
        set sinks {}
        foreach entry $front {
            lassign $entry net gates
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set kind [kind $inst $iterm]
                if {$kind ni {buffer inverter gate}} {
                    dict incr sinks $kind
                    continue
                }
                set fanout 0
                foreach pin [$inst getITerms] {
                    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
                    set fanout [expr {$fanout + [llength [lmap load [[$pin getNet] getITerms] {
                        if {![$load isInputSignal]} continue; set load }]]}]
                    lappend next [list [$pin getNet] [expr {$gates + ($kind eq "gate")}]]
                }
                puts $output [join [list $clock $level $kind $gates [$inst getName] [[$inst getMaster] getName] \
                                        $fanout] \t]
            }
        }
        dict for {kind count} $sinks { puts $output [join [list $clock $level $kind {} {} {} $count] \t] }
        set front $next
        incr level
    }
}
close $output
