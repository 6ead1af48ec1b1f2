source /opt/signoff/sdc.tcl

set core_period 943
set lane_period 943

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]

# receive lane clocks
create_clock -name rx_lclk0 -period $lane_period [get_ports rx_lclk0]
create_clock -name rx_lclk1 -period $lane_period [get_ports rx_lclk1]

# forwarded transmit clocks
create_generated_clock -name tx_fclk0 -source [get_ports core_clk] -divide_by 1 [get_ports tx_fclk0]
create_generated_clock -name tx_fclk1 -source [get_ports core_clk] -divide_by 1 [get_ports tx_fclk1]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# the mission mode holds scan_en low. The flow frees it again after reading
# this file, so that the shift paths still get hold repair
set_case_analysis 0 [get_ports scan_en]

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

# receive lanes
# the PHY gives the data window against the lane clock at the pins, so these
# delays take no reference pin
set_input_delay -clock rx_lclk0 -max 380 [get_ports rx0_*]
set_input_delay -clock rx_lclk0 -min 80 [get_ports rx0_*]
set_input_delay -clock rx_lclk1 -max 380 [get_ports rx1_*]
set_input_delay -clock rx_lclk1 -min 80 [get_ports rx1_*]

# transmit lanes
# data must change within 60 ps of the forwarded edge at the pins, and setup
# and hold are both checked on the edge that launches it
set_output_delay -clock tx_fclk0 -max -60 [get_ports tx0_*]
set_output_delay -clock tx_fclk0 -min 60 [get_ports tx0_*]
set_output_delay -clock tx_fclk1 -max -60 [get_ports tx1_*]
set_output_delay -clock tx_fclk1 -min 60 [get_ports tx1_*]
set_multicycle_path -setup 0 -from [get_clocks core_clk] -to [get_clocks {tx_fclk0 tx_fclk1}] ;# forwarded clock, data is launched on the same edge
set_multicycle_path -hold -1 -from [get_clocks core_clk] -to [get_clocks {tx_fclk0 tx_fclk1}] ;# forwarded clock, hold on the launching edge too

# core interfaces
set core_outside [at_mean_arrival core_clk]

set local_inputs [get_ports {lp_req_valid lp_req_data* lp_rsp_ready}]
set local_outputs [get_ports {lp_req_ready lp_rsp_valid lp_rsp_data*}]
set_input_delay {*}$core_outside -max 380 $local_inputs
set_input_delay {*}$core_outside -min 0 $local_inputs
set_output_delay {*}$core_outside -max 380 $local_outputs
set_output_delay {*}$core_outside -min 0 $local_outputs

set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$core_outside -max 470 $register_inputs
set_input_delay {*}$core_outside -min 0 $register_inputs
set_output_delay {*}$core_outside -max 470 $register_outputs
set_output_delay {*}$core_outside -min 0 $register_outputs

set_input_delay {*}$core_outside -max 470 [get_ports bus_in*]
set_input_delay {*}$core_outside -min 0 [get_ports bus_in*]
set_output_delay {*}$core_outside -max 470 [get_ports bus_out*]
set_output_delay {*}$core_outside -min 0 [get_ports bus_out*]

# scan
# chain 0 runs on rx_lclk0, chain 1 on rx_lclk1 and chains 2 to 9 on core_clk.
# the scan_en budget serves the flow, which frees scan_en for hold repair
set lane0_outside [at_mean_arrival rx_lclk0]
set lane1_outside [at_mean_arrival rx_lclk1]
set scan_budget [expr {0.4 * $core_period}]
set core_scan_inputs [get_ports {scan_en scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_outputs [get_ports {scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]

set_input_delay {*}$core_outside -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

set_input_delay {*}$lane0_outside -max $scan_budget [get_ports scan_in[0]]
set_input_delay {*}$lane0_outside -min 0 [get_ports scan_in[0]]
set_output_delay {*}$lane0_outside -max $scan_budget [get_ports scan_out[0]]
set_output_delay {*}$lane0_outside -min 0 [get_ports scan_out[0]]

set_input_delay {*}$lane1_outside -max $scan_budget [get_ports scan_in[1]]
set_input_delay {*}$lane1_outside -min 0 [get_ports scan_in[1]]
set_output_delay {*}$lane1_outside -max $scan_budget [get_ports scan_out[1]]
set_output_delay {*}$lane1_outside -min 0 [get_ports scan_out[1]]

# lane crossings
# the lane clocks are asynchronous to core_clk. Pointers and counters cross in
# Gray code through two-flop synchronizers, so only their skew is bounded, to
# one period. The same bound covers scan_en into the lane scan flops
set_max_delay $core_period -ignore_clock_latency -from [get_clocks rx_lclk0] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_lclk0]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks rx_lclk1] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_lclk1]
# hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks rx_lclk0] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_lclk0]
set_false_path -hold -from [get_clocks rx_lclk1] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_lclk1]

# asynchronous resets
# each reset port feeds only reset synchronizers in the domains that it
# resets, so its delay is bounded to one period and hold is not checked
set reset_ports [get_ports {core_rst_n rx_lrst0_n rx_lrst1_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports ;# asynchronous reset ports have no hold window
