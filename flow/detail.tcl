source flow/common.tcl
load_stage 9_stitch

# REPAIR
# Slew, load and fanout are repaired before legalizing. This also builds the buffer tree of
# scan_en, which reaches every scan flop and clock gate.
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
repair_design

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 10_detail
write_verilog $build/10_detail.v
