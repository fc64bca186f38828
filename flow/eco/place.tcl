source flow/common.tcl
source flow/common_back.tcl
load_corners eco_1_edit
source $::env(ECO_EDITS)
source $build/eco/edit.tcl
set block [ord::get_db_block]

# FILL OUT
# The fill is taken out for the legalizer and put back after routing, except under new cells.
set fill {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] < 0} continue
    lassign [$inst getLocation] x y
    lappend fill [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
    odb::dbInst_destroy $inst
}
set record [open $build/eco/fill.tcl w]
puts $record "set eco_fill {"
foreach cell $fill { puts $record "    {$cell}" }
puts $record "}"
close $record
puts "eco: [llength $fill] fill cells taken out"

# START POSITIONS
# A new cell starts at the centre of the placed cells that it connects to, and new cells that
# connect only to each other come to rest in a second pass.
proc centre {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
            lassign [$neighbour getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} { return {} }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set waiting [lmap name $eco_added { $block findInst $name }]
for {set pass 0} {$pass < 10 && [llength $waiting]} {incr pass} {
    set later {}
    foreach inst $waiting {
        set spot [centre $inst]
        if {![llength $spot]} { lappend later $inst; continue }
        $inst setLocation {*}$spot
        $inst setPlacementStatus PLACED
    }
    set waiting $later
}
if {[llength $waiting]} { error "eco: [llength $waiting] new cells connect to no placed cell" }

# NEW FLOPS: CLOCK AND SCAN
# Each new flop takes the leaf net of the nearest register with the same clock, and follows that
# register in its scan chain, sharing its scan enable.
set eco_touched {}
set chains {}
set source [open $::env(ECO_CHAINS)]
foreach line [split [string trim [read $source]] "\n"] { lappend chains $line }
close $source

set follower {}
foreach register $eco_registers {
    lassign $register name master alike
    set flop [$block findInst $name]
    lassign [$flop getLocation] x y
    set best ""
    foreach other $alike {
        set candidate [$block findInst $other]
        lassign [$candidate getLocation] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $nearest} {
            set best $candidate
            set nearest $distance
        }
    }
    [$flop findITerm CLK] connect [[$best findITerm CLK] getNet]
    [$flop findITerm SE] connect [[$best findITerm SE] getNet]

    # The flop ahead in the chain is the nearest one, or a new flop placed behind it already.
    set ahead $best
    while {[dict exists $follower [$ahead getName]]} { set ahead [$block findInst [dict get $follower [$ahead getName]]] }
    set chain_net [[$ahead findITerm QN] getNet]
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${name}_scan"]
        [$flop findITerm QN] connect $output
    }
    foreach iterm [$chain_net getITerms] {
        if {[[$iterm getMTerm] getName] ne "SI" && ![string match scan_out_buffer_* [[$iterm getInst] getName]]} continue
        $iterm disconnect
        $iterm connect $output
    }
    [$flop findITerm SI] connect $chain_net
    dict set follower [$ahead getName] $name
    lappend eco_touched [$chain_net getName] [$output getName] [[[$best findITerm CLK] getNet] getName] \
        [[[$best findITerm SE] getNet] getName]

    set index -1
    foreach line $chains {
        incr index
        if {[regexp {^(\S+) (\S+) (.*)$} $line -> chain root member] && $member eq [$ahead getName]} break
    }
    if {$member ne [$ahead getName]} { error "eco: [$ahead getName] is in no scan chain" }
    set chains [linsert $chains [expr {$index + 1}] "$chain $root $name"]
    puts "eco: $name clocked and stitched after [$ahead getName] in chain $chain"
}

set report [open $build/reports/scan_chains.txt w]
puts $report [join $chains "\n"]
close $report

# LEGALIZATION
# Every start cell is locked, so only new cells move.
set statuses {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $eco_added [$inst getName]] >= 0} continue
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {name status} $statuses { [$block findInst $name] setPlacementStatus $status }
check_placement

# INPUTS FROM BUFFER TREES
# A new cell reads an existing signal from the net of its buffer tree that is nearest to it, so
# that the trunk of a port, reset or enable keeps its wires and its load.
proc tree_nets {net} {
    set root $net
    while {1} {
        set driver ""
        foreach iterm [$root getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        set root [[$driver findITerm A] getNet]
    }
    set nets [list $root]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set load [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$load getMaster] getName]]} continue
            set output [[$load findITerm Y] getNet]
            if {$output ne "NULL"} { lappend nets $output }
        }
    }
    return $nets
}

proc distance_to {net x y} {
    set nearest ""
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    return $nearest
}

set moved 0
foreach cell $eco_cells {
    set inst [$block findInst [lindex $cell 0]]
    lassign [$inst getLocation] x y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [lsearch -exact $eco_nets [$net getName]] >= 0} continue
        set best $net
        set nearest ""
        foreach candidate [tree_nets $net] {
            if {[llength [$candidate getBTerms]]} continue
            set distance [distance_to $candidate $x $y]
            if {$distance ne "" && ($nearest eq "" || $distance < $nearest)} {
                set best $candidate
                set nearest $distance
            }
        }
        if {$best ne $net} {
            $iterm disconnect
            $iterm connect $best
            incr moved
        }
    }
}
puts "eco: $moved inputs of new cells taken from a nearer net of their buffer tree"

# Nets to route again: those that lost a pin, and every net on a new cell.
set eco_touched [concat $eco_lost $eco_touched]
foreach name $eco_added {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
            lappend eco_touched [[$iterm getNet] getName]
        }
    }
}

set record [open $build/eco/place.tcl w]
puts $record "set eco_touched {[lsort -unique $eco_touched]}"
close $record
set report [open $build/eco/place.rpt w]
foreach name $eco_added {
    set inst [$block findInst $name]
    puts $report "$name [[$inst getMaster] getName] [$inst getLocation]"
}
close $report

save_stage eco_2_place
