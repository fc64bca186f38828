source flow/common.tcl
source flow/counter_freeze/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
read_def $build/eco_1_connect.def
set block [ord::get_db_block]

proc read_table {path} {
    set rows {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[string match "#*" $line] || $line eq ""} continue
        set words [split $line "\t"]
        if {[lindex $words 0] eq "net"} continue
        lappend rows $words
    }
    close $file
    return $rows
}

# NETS OF THE CHANGE
# New nets are routed whole. A net that gains pins keeps its old wiring as fixed shapes of its
# own, loses its old pins for this run only, and gets a block pin at its tap, so that the router
# draws only the branch from the tap to the new pins.
set routed {}
set branches {}
foreach row [read_table $build/eco/touched.tsv] {
    lassign $row name kind leaves joins
    if {$kind in {new whole}} { lappend routed $name }
    if {$kind eq "branch"} { dict set branches $name $joins }
}
set taps {}
foreach row [read_table $build/eco/taps.tsv] {
    lassign $row name layer x y
    dict set taps $name [list $layer $x $y]
}

# HELD WIRING
# Every other net's wiring becomes special wires that the router leaves as they are. A branch
# net's old wiring is kept aside through global routing, which skips a net with special wires, and
# comes back as its own fixed shapes for detailed routing.
proc wire_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $shapes }
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set box [$shape getBox]
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lappend shapes [list via $via [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        } else {
            lappend shapes [list wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    odb::dbWire_destroy $wire
    return $shapes
}

proc hold {net shapes} {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
        if {[lindex $shape 0] eq "via"} {
            lassign $shape -> via x y
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            lassign $shape -> layer x0 y0 x1 y1
            odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
        }
    }
    return [llength $shapes]
}

set held 0
set shapes 0
set kept_aside {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {$name in $routed} continue
    if {[dict exists $branches $name]} {
        dict set kept_aside $name [wire_shapes $net]
        continue
    }
    incr shapes [hold $net [wire_shapes $net]]
    $net setSpecial
    incr held
}
puts "eco: $held nets held with $shapes shapes"

foreach name [dict keys $branches] {
    set net [$block findNet $name]
    set joining {}
    foreach pin [dict get $branches $name] {
        set slash [string last / $pin]
        lappend joining [string range $pin 0 [expr {$slash - 1}]] [string range $pin [expr {$slash + 1}] end]
    }
    foreach iterm [$net getITerms] {
        set here [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        set kept 0
        foreach {inst pin} $joining {
            if {$here eq [list $inst $pin]} { set kept 1 }
        }
        if {!$kept} { $iterm disconnect }
    }
    lassign [dict get $taps $name] layer_name x y
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set half [expr {[$layer getWidth] / 2}]
    set bterm [odb::dbBTerm_create $net ${name}__tap]
    $bterm setIoType INPUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    $bpin setPlacementStatus FIRM
    lappend routed $name
}
puts "eco: [llength $routed] nets to route, [dict size $branches] of them branches"

# ROUTING
# Only M2 to M5 take new wiring, with vias down to the M1 pins, so that no mask from V5 up
# changes.
set_routing_layers -signal $eco_signal_layers -clock $eco_signal_layers
global_route -verbose
dict for {name shapes} $kept_aside {
    hold [$block findNet $name] $shapes
}
detailed_route -bottom_routing_layer $eco_bottom_layer -top_routing_layer $eco_top_layer \
    -output_drc $build/reports/eco_route_drc.rpt -verbose 1
write_def $build/eco/eco_2_scratch.def
