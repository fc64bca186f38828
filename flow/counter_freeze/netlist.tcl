source flow/common.tcl
read_db $build/final.odb
write_verilog $build/final.v
