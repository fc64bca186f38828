source flow/common.tcl
load_stage 7_scan

# Keep the layers' use for the placer's routing estimate to the signal layers.
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -routability_driven -density $place_density -random_seed 1

save_stage 8_place
