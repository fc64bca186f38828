source flow/common.tcl
read_db $build/final.odb
set design [[ord::get_db_block] getName]
set views $::env(VIEWS_DIR)

# PHYSICAL-ONLY CELLS
# Fill, decap and tap cells carry no logic and have no timing view.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { dict incr physical [$master getName] }
}
if {![dict size $physical]} { error "no fill, decap or tap cell found in the routed layout" }
puts "netlist: [tcl::mathop::+ {*}[dict values $physical]] physical-only cells of [dict size $physical] masters"

# NETLISTS
# The logical netlist serves timing and simulation. The physical one holds every cell with its
# supply pins, for layout against schematic at the chip.
write_verilog -remove_cells [dict keys $physical] $views/$design.v
write_verilog -include_pwr_gnd $views/${design}_physical.v
