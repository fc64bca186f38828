source flow/settings.tcl
source flow/settings_back.tcl
source flow/views_check/ports.tcl
set views $::env(VIEWS_DIR)
set work $::env(CHECK_DIR)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)

# VIEWS ALONE
# The test top sees the block only through its LEF and its Liberty model, beside the kit's cells.
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
read_lef $views/uoc.lef
foreach lib [dict get [dict create ss $slow_libs ff $fast_libs] $corner] { read_liberty $lib }
read_liberty [dict get [dict create func $views/uoc_$corner.lib shift $views/uoc_shift_$corner.lib] $mode]

# TEST TOP
# One instance of the block, every pin of its LEF taken to a port of the same name.
set master [[ord::get_db] findMaster uoc]
set buses {}
set scalars {}
foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type in {POWER GROUND}} continue
    set direction [string map {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
    if {[regexp {^(\w+)\[(\d+)\]$} [$mterm getName] -> bus bit]} {
        dict lappend buses $bus $bit
        dict set directions $bus $direction
    } else {
        lappend scalars [list [$mterm getName] $direction]
    }
}
set ports {}
set declarations {}
set connections {}
foreach entry $scalars {
    lassign $entry name direction
    lappend ports $name
    lappend declarations "  $direction $name;"
    lappend connections "    .${name}(${name})"
}
dict for {bus bits} $buses {
    lappend ports $bus
    lappend declarations "  [dict get $directions $bus] \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $bus;"
    lappend connections "    .${bus}(${bus})"
}
set verilog [open $work/views_top.v w]
puts $verilog "module views_top ([join $ports {, }]);"
puts $verilog [join $declarations \n]
puts $verilog "  uoc u_uoc (\n[join $connections ",\n"]\n  );"
puts $verilog "endmodule"
close $verilog
read_verilog $work/views_top.v
link_design views_top

# PLACEMENT
# The die leaves a ring of rows around the block's outline, as a chip would.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set margin 10.8
initialize_floorplan -site $site -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list 1.08 1.08 [expr {$width + 2 * $margin - 1.08}] [expr {$height + 2 * $margin - 1.08}]]
set instance [$block findInst u_uoc]
place_inst -name u_uoc -location [list $margin $margin] -status FIRM
set box [$instance getBBox]
puts [format "views check: u_uoc placed at %.3f %.3f to %.3f %.3f um, outline %.3f by %.3f um" \
          [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
          [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] $width $height]
if {[$box getDX] != [$master getWidth] || [$box getDY] != [$master getHeight]} { error "the placed block is not its LEF's size" }

# SUPPLIES
add_global_connection -net VDD -inst_pattern {^u_uoc$} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {^u_uoc$} -pin_pattern {^VSS$} -ground
global_connect
foreach supply {VDD VSS} {
    set iterm [$instance findITerm $supply]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $supply} {
        error "u_uoc/$supply is not on the net $supply"
    }
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] { dict incr layers [[$shape getTechLayer] getName] }
    }
    puts "views check: u_uoc/$supply on the net $supply, shapes [join [lmap {layer count} $layers { list $layer $count }] {, }]"
}

# TIMING
read_sdc $views/uoc_${mode}_$corner.sdc
report_checks -unconstrained -format end > $work/top_unconstrained_${mode}_$corner.rpt
write_port_slacks $work/top_${mode}_$corner.tsv model $corner
