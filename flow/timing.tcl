source flow/common.tcl
load_stage 10_detail $func_sdc

# PLACED TIMING
# Slow corner with ideal clocks, the SDC's derates and uncertainty, and wires estimated from the
# placement.
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set report $build/reports/timing_placed.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 12 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 1 >> $report
report_checks -path_delay max -group_path_count 400 -sort_by_slack -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
