# SPEED GRADE
# Port budgets of the grade that UOC_GRADE names.
source constraints/uoc_grades.tcl

# CLOCKS
# Both clocks shift at 10 ns.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift mode holds the scan enable high, so every flop loads from its scan input and every clock
# gate is open.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_clk]

# SOUTH: SCAN
# Chain 15 holds the apb_clk registers and the other chains the clk registers. Each port gets 40%
# of the 10 ns period.
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                          scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                              scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 4000 $core_scan
set_input_delay {*}$core -min 0 $core_scan
set_output_delay {*}$core -max 4000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max 4000 [get_ports scan_in[15]]
set_input_delay {*}$apb -min 0 [get_ports scan_in[15]]
set_output_delay {*}$apb -max 4000 [get_ports scan_out[15]]
set_output_delay {*}$apb -min 0 [get_ports scan_out[15]]

# FUNCTIONAL PORTS
# The functional ports keep their functional budgets, so that no endpoint is left untimed while
# the chains shift.
set north_in [get_ports {rst_n lkp_valid lkp_addr[*] lkp_flush}]
set north_out [get_ports {lkp_ready rsp_valid rsp_hit}]
set_input_delay {*}$core -max $north_in_ps $north_in
set_input_delay {*}$core -min 0 $north_in
set_output_delay {*}$core -max $north_out_ps $north_out
set_output_delay {*}$core -min 0 $north_out

set west_in [get_ports {fill_valid fill_addr[*] fill_last[*] fill_ops[*] fill_imm[*]}]
set_input_delay {*}$core -max $west_ps $west_in
set_input_delay {*}$core -min 0 $west_in
set_output_delay {*}$core -max $west_ps [get_ports fill_ready]
set_output_delay {*}$core -min 0 [get_ports fill_ready]

set east_out [get_ports {ren_valid ren_addr[*] ren_last[*] ren_ops[*] ren_imm[*]}]
set_input_delay {*}$core -max $east_in_ps [get_ports ren_ready]
set_input_delay {*}$core -min 0 [get_ports ren_ready]
set_output_delay {*}$core -max $east_out_ps $east_out
set_output_delay {*}$core -min 0 $east_out

set apb_in [get_ports {apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# CROSSINGS
# The APB request, the open level, the held access fields and the acknowledge cross between clk
# and apb_clk, which are asynchronous. Each is bounded to one clk period from its source register,
# clock latency left out, so that the receiving side samples a settled value: the request, the
# open level and the acknowledge at their synchronizers' first stages, the access fields and the
# response two or more edges after they last changed. Hold between asynchronous clocks means
# nothing and is left out.
set request [get_cells {u_apb_registers.request$*}]
set request_first [get_cells {u_apb_registers.u_sync_request.first_stage$*}]
set acknowledge [get_cells {u_apb_registers.acknowledge$*}]
set acknowledge_first [get_cells {u_apb_registers.u_sync_acknowledge.first_stage$*}]
set access [get_cells {u_apb_registers.access_word* u_apb_registers.access_write* u_apb_registers.access_data*}]
set response [get_cells {u_apb_registers.response_data* u_apb_registers.response_error*}]

# Request into the clk side, through its synchronizer
set_max_delay $crossing_ps -ignore_clock_latency -from $request -to $request_first
# Request into the clk side, through its synchronizer
set_false_path -hold -from $request -to $request_first
# Acknowledge into the apb_clk side, through its synchronizer
set_max_delay $crossing_ps -ignore_clock_latency -from $acknowledge -to $acknowledge_first
# Acknowledge into the apb_clk side, through its synchronizer
set_false_path -hold -from $acknowledge -to $acknowledge_first
# Access fields, held by apb_clk while the request is high and read by clk after the synchronizer
set_max_delay $crossing_ps -ignore_clock_latency -from $access -to [get_clocks clk]
# Access fields, held by apb_clk while the request is high and read by clk after the synchronizer
set_false_path -hold -from $access -to [get_clocks clk]
# Response, held by clk while the acknowledge is high and read by apb_clk after the synchronizer
set_max_delay $crossing_ps -ignore_clock_latency -from $response -to [get_clocks apb_clk]
# Response, held by clk while the acknowledge is high and read by apb_clk after the synchronizer
set_false_path -hold -from $response -to [get_clocks apb_clk]

# The open level and its synchronizer stand in the RTL from release 1.6 on, and the constraints of
# the earlier releases' netlists find no such register.
set open [get_cells -quiet {u_apb_registers.access_open$*}]
if {[llength $open] > 0} {
    set open_first [get_cells {u_apb_registers.u_sync_open.first_stage$*}]
    # Open level into the clk side, through its synchronizer
    set_max_delay $crossing_ps -ignore_clock_latency -from $open -to $open_first
    # Open level into the clk side, through its synchronizer
    set_false_path -hold -from $open -to $open_first
}
