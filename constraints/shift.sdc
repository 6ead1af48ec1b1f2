source /opt/signoff/sdc.tcl

set shift_period 10000
set crossing_bound 943

# shift clocks
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name rx_lclk0 -period $shift_period [get_ports rx_lclk0]
create_clock -name rx_lclk1 -period $shift_period [get_ports rx_lclk1]
create_generated_clock -name tx_fclk0 -source [get_ports core_clk] -divide_by 1 [get_ports tx_fclk0]
create_generated_clock -name tx_fclk1 -source [get_ports core_clk] -divide_by 1 [get_ports tx_fclk1]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift holds scan_en high, which selects the scan input of every flop and
# opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM and register-file macros have a typical view only, so their delays
# carry twice the derate at every corner
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# port budgets
# the transmit outputs are timed against core_clk, which launches them,
# because the 60 ps window around the forwarded edge holds in the functional
# mode only
set budget [expr {0.4 * $shift_period}]
set core_outside [at_mean_arrival core_clk]
set lane0_outside [at_mean_arrival rx_lclk0]
set lane1_outside [at_mean_arrival rx_lclk1]

set lane0_inputs [get_ports {rx0_* scan_in[0]}]
set lane1_inputs [get_ports {rx1_* scan_in[1]}]
set core_inputs [get_ports {lp_req_valid lp_req_data* lp_rsp_ready reg_req reg_write reg_addr* reg_wdata* bus_in*
  scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_outputs [get_ports {tx0_* tx1_* lp_req_ready lp_rsp_valid lp_rsp_data* reg_ack reg_rdata* bus_out*
  scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]

set_input_delay {*}$lane0_outside -max $budget $lane0_inputs
set_input_delay {*}$lane0_outside -min 0 $lane0_inputs
set_output_delay {*}$lane0_outside -max $budget [get_ports scan_out[0]]
set_output_delay {*}$lane0_outside -min 0 [get_ports scan_out[0]]

set_input_delay {*}$lane1_outside -max $budget $lane1_inputs
set_input_delay {*}$lane1_outside -min 0 $lane1_inputs
set_output_delay {*}$lane1_outside -max $budget [get_ports scan_out[1]]
set_output_delay {*}$lane1_outside -min 0 [get_ports scan_out[1]]

set_input_delay {*}$core_outside -max $budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# lane crossings
# the lane clocks stay asynchronous to core_clk in shift, and the functional
# crossings keep their bound of one functional period, so that the skew of the
# Gray pointers is held as in the functional mode
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks rx_lclk0] -to [get_clocks core_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_lclk0]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks rx_lclk1] -to [get_clocks core_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_lclk1]
# hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks rx_lclk0] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_lclk0]
set_false_path -hold -from [get_clocks rx_lclk1] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_lclk1]

# asynchronous resets
# each reset port feeds only reset synchronizers in the domains that it
# resets, so its delay is bounded and hold is not checked
set reset_ports [get_ports {core_rst_n rx_lrst0_n rx_lrst1_n}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports ;# asynchronous reset ports have no hold window
