source flow/common.tcl
read_db $build/final.odb

# ABSTRACT
# Every layer that the block uses is blocked over the whole outline. The obstructions are cut back
# around the pins afterwards, so that the chip's wires can reach them.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_WORK)/abstract.lef
