# FLOORPLAN TRIAL: GLOBAL ROUTE
# The clock tree's database routed globally as the route stage would, but with congestion allowed,
# so that the trial reports where it overflows instead of stopping. Nothing is saved to the flow.
source flow/common_back.tcl
source flow/clock_power/settings.tcl
source flow/clock_power/settings_back.tcl
source $::env(RELEASE_HOOKS)
set ::clock_tree_built 1
load_corners 11_cts
set trial $::env(TRIAL_DIR)

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $trial/congestion.rpt -allow_congestion -verbose
write_guides $trial/route.guide

# TIMING ON THE GLOBAL ROUTES
estimate_parasitics -global_routing
set report $trial/global_route.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
foreach corner {ss ff} {
    report_checks -path_delay max -scenes $corner -group_path_count 20 -format end -digits 1 >> $report
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format end -digits 1 >> $report
}
report_checks -path_delay max -scenes ss -digits 1 -fields {fanout cap slew} >> $report
