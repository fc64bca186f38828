source constraints/uoc_func.sdc

# The flow leaves the scan enable free, so that placement and repair also see the shift paths.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max 470 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
