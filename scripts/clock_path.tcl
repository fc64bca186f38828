source flow/common_back.tcl
set ::clock_tree_built 1
load_corners $::env(CLOCK_STAGE) $func_sdc
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\((?:apb_)?clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
    expr {($early + $late) / 2}
}

# STAGES BACK TO THE PORT
# Each line is a pin on the clock path of one sink, from the port down, with the arrival midway
# between early and late at SS and FF, and the delay since the line above.
set output [open $::env(CLOCK_PATH_TABLE) w]
puts $output "sink\tpin\tcell\tx_um\ty_um\tfanout\tss_ps\tff_ps"
foreach sink $::env(CLOCK_PATH_PINS) {
    set pins {}
    set iterm [$block findITerm $sink]
    if {$iterm eq "NULL"} { error "no pin $sink" }
    while {1} {
        lappend pins $iterm
        set net [$iterm getNet]
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
        if {$driver eq ""} break
        lappend pins $driver
        set input ""
        foreach candidate [[$driver getInst] getITerms] {
            if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} {
                set input $candidate
            }
        }
        if {$input eq ""} break
        set iterm $input
    }
    foreach iterm [lreverse $pins] {
        set inst [$iterm getInst]
        set name [$inst getName]/[[$iterm getMTerm] getName]
        lassign [$inst getLocation] x y
        set fanout [expr {[$iterm isOutputSignal] ? [[$iterm getNet] getITermCount] - 1 : ""}]
        puts $output [format "%s\t%s\t%s\t%.1f\t%.1f\t%s\t%s\t%s" $sink $name [[$inst getMaster] getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $fanout \
            [arrival [get_pins $name] ss] [arrival [get_pins $name] ff]]
    }
}
close $output
