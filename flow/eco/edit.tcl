source flow/common.tcl
source flow/common_back.tcl

# START DATABASE
# The routed database of release 1.0, as make rebuilds it, and the patch from the two netlists.
define_corners ss ff
foreach lib $slow_libs { read_liberty -corner ss $lib }
foreach lib $fast_libs { read_liberty -corner ff $lib }
read_db $::env(ECO_START)
source $::env(ECO_EDITS)
set block [ord::get_db_block]
set db [ord::get_db]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name" }
    return $net
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

# NEW CELLS AND NETS
foreach name $eco_nets { odb::dbNet_create $block $name }
set added {}
foreach cell $eco_cells {
    lassign $cell name master
    odb::dbInst_create $block [$db findMaster $master] $name
    lappend added $name
}

# New registers are the scan twins of the synthesized flops, under the synthesized names.
foreach register $eco_registers {
    lassign $register name master
    odb::dbInst_create $block [$db findMaster [dict get $scan_flops $master]] $name
    lappend added $name
}

foreach connection $eco_connections {
    lassign $connection name pin net
    connect [find_inst $name] $pin [find_net $net]
}

# CHANGED REGISTERS
# Each changed input leaves its old net, which may then feed nothing.
set lost {}
set orphans {}
foreach connection $eco_reconnections {
    lassign $connection name pin net
    set iterm [[find_inst $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend orphans $old
        lappend lost [$old getName]
    }
    connect [find_inst $name] $pin [find_net $net]
}
# SWEEP
# Logic left without loads is removed, walking back from the nets that lost a pin. Registers,
# macros, clock gates and port buffers of a port net stay.
set swept {}
set orphans [lsort -unique [lmap net $orphans { $net getName }]]
while {[llength $orphans]} {
    set orphans [lassign $orphans name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads > 0} continue
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        continue
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(DFF|SDF|ICG|fakeram|TAP|DHL|DLL)} $master]} continue
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend orphans [[$iterm getNet] getName]
            lappend lost [[$iterm getNet] getName]
        }
    }
    lappend swept [list [$driver getName] $master]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
}

# RECORD
set record [open $build/eco/edit.tcl w]
puts $record "set eco_added {$added}"
puts $record "set eco_swept {[lmap cell $swept { lindex $cell 0 }]}"
puts $record "set eco_lost {[lsort -unique $lost]}"
close $record
set report [open $build/eco/edit.rpt w]
puts $report "added cells: [llength $added]"
puts $report "swept cells: [llength $swept]"
foreach cell $swept { puts $report "    [join $cell { }]" }
close $report
puts "eco: [llength $added] cells added, [llength $swept] cells swept"

save_stage eco_1_edit
