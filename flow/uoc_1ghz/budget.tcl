# BUDGET OF THE 1.0 GHZ GRADE
# Release 1.3's routed database, timed with the 1.0 GHz constraints of one mode (BUDGET_MODE) at
# SS and FF, with its wires extracted as the flow extracts them and the clock tree as built. Every
# setup end under BUDGET_NEAR ps at SS and every hold end under it at either corner is written out
# in full, for scripts/budget.py to sort into classes, failing or near. The summary counts the
# failing ends. Run through make uoc-1ghz-budget.
source flow/common_back.tcl
set ::clock_tree_built 1
set mode $::env(BUDGET_MODE)
set out $::env(BUDGET_OUT)
set near $::env(BUDGET_NEAR)
set ::build $::env(BUDGET_DATABASE)
load_corners final constraints/uoc_$mode.sdc
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
# The SDC counts port budgets from the mean clock arrival, which needs the extracted wires.
read_sdc constraints/uoc_$mode.sdc
set_propagated_clock [all_clocks]

set summary [open $out/summary_$mode.txt w]
puts $summary "mode $mode grade $::env(UOC_GRADE) database $::build/final.odb"
foreach corner {ss ff} {
    foreach kind {max min} {
        if {$kind eq "max" && $corner eq "ff"} continue
        set paths [find_timing_paths -path_delay $kind -scenes $corner -group_path_count 1000000 \
                       -endpoint_path_count 1 -slack_max 0.0]
        set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
        puts $summary "$corner $kind failing [llength $paths] worst $worst"
        with_output_to_variable text {
            report_checks -path_delay $kind -scenes $corner -group_path_count 1000000 -endpoint_path_count 1 \
                -slack_max $near -fields {input_pins fanout cap slew} -format full_clock_expanded -digits 1
        }
        set file [open $out/paths_${mode}_${corner}_$kind.rpt w]
        puts $file $text
        close $file
    }
}
close $summary
