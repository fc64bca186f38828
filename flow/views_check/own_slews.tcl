source flow/settings.tcl
source flow/settings_back.tcl
set views $::env(VIEWS_DIR)
set work $::env(CHECK_DIR)
set corner $::env(CHECK_CORNER)
set ports $::env(SWEEP_PORTS)

# ROUTED BLOCK
# The routed netlist with its parasitics and the sweep's constraints, every input at a slew of 0
# and the clock at 12.5 ps.
foreach lib [dict get [dict create ss $slow_libs ff $fast_libs] $corner] { read_liberty $lib }
read_verilog $views/uoc.v
link_design uoc
read_spef $views/uoc_$corner.spef
set ::clock_tree_built 1
read_sdc $work/sweep_flat_$corner.sdc
set_input_transition 0 [delete_from_list [all_inputs] [get_ports clk]]
set_input_transition 12.5 [get_ports clk]

# OWN SLEWS
# Each gate on the worst setup path from the input keeps only the arc that the path takes, so
# that every slew along it comes from the input alone, as the model writer sees it.
set output [open $work/own_slews_$corner.tsv w]
puts $output "port\tslack_ps\town_slew_slack_ps\tdisabled_arcs"
foreach name $ports {
    set path [lindex [find_timing_paths -from [get_ports $name] -path_delay max -group_path_count 1] 0]
    if {$path eq ""} { error "no setup path from $name" }
    set slack [get_property $path slack]
    set disabled {}
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {$previous ne "" && ![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
            set instance [$pin instance]
            set cell [get_cells [get_full_name $instance]]
            set to [get_property $pin lib_pin_name]
            foreach other [get_pins -of_objects $cell] {
                if {[get_full_name $other] in [list [get_full_name $previous] [get_full_name $pin]]} continue
                if {[get_property $other direction] ni {input output}} continue
                set from [get_property $other lib_pin_name]
                if {![catch {set_disable_timing -from $from -to $to $cell}]} { lappend disabled [list $from $to $cell] }
            }
        }
        set previous $pin
    }
    set own [get_property [lindex [find_timing_paths -from [get_ports $name] -path_delay max -group_path_count 1] 0] slack]
    puts $output [join [list $name [format %.3f $slack] [format %.3f $own] [llength $disabled]] \t]
    foreach arc $disabled {
        lassign $arc from to cell
        unset_disable_timing -from $from -to $to $cell
    }
}
close $output
