source constraints/uoc_func.sdc

# The flow leaves the scan enable free, so that placement and repair also see the shift paths.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max $scan_ps [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# The apb_clk registers and their clock gates take scan_en against apb_clk, at 40% of its period as
# the other south ports. A scan_en launched by clk is cut from them, and one launched by apb_clk from
# the clk registers, because scan_en only changes with both clocks at the shift period, and the clk
# to apb_clk edges of the functional periods would ask for a fraction of a cycle.
set_input_delay {*}$apb -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$apb -min 0 -add_delay [get_ports scan_en]
# scan_en launched by clk into the apb_clk registers
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks apb_clk]
# scan_en launched by apb_clk into the clk registers
set_false_path -from [get_clocks apb_clk] -through [get_ports scan_en] -to [get_clocks clk]
