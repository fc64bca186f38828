source flow/common_back.tcl
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)

foreach lib [dict get [dict create ss $slow_libs ff $fast_libs] $corner] { read_liberty $lib }
read_db $build/final.odb
set design [[ord::get_db_block] getName]
read_spef $views/${design}_$corner.spef

# REFERENCE REGISTERS
# Each port budget counts from one register near the mean clock arrival, and every timing session
# that resolves the budgets itself picks its own among the many that lie within a fraction of a ps
# of the mean. The views take the register that the sign-off run counted from at this corner, as
# its effective constraints name it in both modes, so the handed-over numbers are the budgets that
# sign-off checked.
set references {}
foreach mode {func shift} {
    set path $::env(VIEWS_SIGNOFF_OUT)/timing/$mode/[string toupper $corner]/effective.sdc
    if {![file exists $path]} { error "no effective constraints of the sign-off run at $path" }
    set file [open $path]
    set text [read $file]
    close $file
    foreach {-> clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
        dict set references $clock $mode $pin {}
    }
}

# The functional constraints are read as sign-off reads them, with the ports' driving cells, so
# that each clock arrival includes the delay of the clock port's driver. The early and late arrival
# of each reference register are written out, so that the standalone constraints can give the
# budgets as numbers.
set ::clock_tree_built 1
read_sdc $func_sdc
set output [open $::env(VIEWS_WORK)/clock_$corner.tsv w]
puts $output "clock\tcorner\tpin\tearly_ps\tlate_ps\tmean_ps"
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    if {![dict exists $references $clock func] || ![dict exists $references $clock shift]} {
        error "the sign-off run names no reference register of $clock in both modes at $corner"
    }
    set pins [lsort -unique [concat [dict keys [dict get $references $clock func]] [dict keys [dict get $references $clock shift]]]]
    if {[llength $pins] != 1} { error "the sign-off run counts $clock from several registers at $corner: $pins" }
    set name [lindex $pins 0]
    set reference [get_pins -quiet $name]
    if {[llength $reference] != 1} { error "no register pin $name of $clock in the layout" }
    with_output_to_variable text { report_arrival -digits 3 $reference }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising $clock arrival at $name"
    }
    puts $output [format "%s\t%s\t%s\t%.3f\t%.3f\t%.3f" $clock $corner [get_full_name $reference] $early $late \
                      [mean_clock_arrival $clock]]
}
close $output
