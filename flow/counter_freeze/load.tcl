source flow/common.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
read_def $build/$::env(ECO_STAGE).def
write_db $build/$::env(ECO_STAGE).odb
