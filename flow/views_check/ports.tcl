# PORTS COMPARED
# A few inputs and outputs on every edge, the first and last bits of the wide buses among them,
# and a chain of each clock.
set check_ports {
    north input {lkp_valid lkp_addr[0] lkp_addr[47] rst_n}
    north output {lkp_ready rsp_valid rsp_hit}
    west input {fill_valid fill_ops[0] fill_imm[63]}
    west output {fill_ready}
    east input {ren_ready}
    east output {ren_valid ren_ops[0] ren_ops[719]}
    south input {apb_psel apb_pwdata[0] scan_in[0] scan_in[15]}
    south output {apb_prdata[0] apb_pready scan_out[0] scan_out[15]}
}

# Worst setup and hold slack of the paths from each input and to each output, in ps.
proc write_port_slacks {file view corner} {
    set output [open $file w]
    puts $output "view\tcorner\tedge\tdirection\tport\tcheck\tslack_ps"
    foreach {edge direction names} $::check_ports {
        foreach name $names {
            set port [get_ports $name]
            if {![llength $port]} { error "no port $name" }
            foreach {side check} {max setup min hold} {
                if {$direction eq "input"} {
                    set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1]
                } else {
                    set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1]
                }
                set slack [expr {[llength $ends] ? [format %.1f [get_property [lindex $ends 0] slack]] : "none"}]
                puts $output [join [list $view $corner $edge $direction $name $check $slack] \t]
            }
        }
    }
    close $output
}
