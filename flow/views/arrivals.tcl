source flow/common_back.tcl
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)

foreach lib [dict get [dict create ss $slow_libs ff $fast_libs] $corner] { read_liberty $lib }
read_db $build/final.odb
set design [[ord::get_db_block] getName]
read_spef $views/${design}_$corner.spef

# REFERENCE REGISTERS
# The functional constraints are read as sign-off reads them, with the ports' driving cells, so
# that each clock arrival includes the delay of the clock port's driver. Each port budget counts
# from the register nearest the mean arrival. Its early and late arrival are written out, so that
# the standalone constraints can give the budgets as numbers. The tree is the same in shift mode,
# so those constraints take the same arrivals.
set ::clock_tree_built 1
read_sdc $func_sdc
set output [open $::env(VIEWS_WORK)/clock_$corner.tsv w]
puts $output "clock\tcorner\tpin\tearly_ps\tlate_ps\tmean_ps"
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    set reference [dict get [at_mean_arrival $clock] -reference_pin]
    with_output_to_variable text { report_arrival -digits 3 $reference }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising $clock arrival at [get_full_name $reference]"
    }
    puts $output [format "%s\t%s\t%s\t%.3f\t%.3f\t%.3f" $clock $corner [get_full_name $reference] $early $late \
                      [mean_clock_arrival $clock]]
}
close $output
