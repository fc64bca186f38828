source flow/common.tcl
load_stage 9_stitch

# PORT BUFFERS
# Every port that switches gets a buffer of its own, so the neighbours see one known load and
# driver and no port meets logic directly. The clock ports are left to the tree builder.
buffer_ports -inputs -outputs

# REPAIR
# Slew, load and fanout are repaired before legalizing. This also builds the buffer tree of
# scan_en, which reaches every scan flop and clock gate.
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
repair_design

# SETUP REPAIR
# RVT and LVT first. SLVT is then freed for threshold swaps alone, on the paths of the ends that
# still miss the margin.
repair_timing -setup -setup_margin $setup_margin
report_worst_slack -max
unset_dont_use $slvt_cells
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap
set_dont_use $slvt_cells
report_worst_slack -max

# LEGALIZE
# Legalizing can stretch the nets of small cells that global placement had stacked, so the ends
# that fall below the margin are sized once more, without new buffers, and legalized again.
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
repair_timing -setup -setup_margin $setup_margin -sequence sizedown,sizeup,vt_swap
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max

save_stage 10_detail
write_verilog $build/10_detail.v
