# CLOCK UNCERTAINTY
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macros have a typical view only, so their arcs carry a wider derate at every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_64x64}]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers, once the tree is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set fabric_clock [at_mean_arrival hclk]

# ESTIMATOR (clk)
set estimator_inputs [get_ports {est_valid est_first est_last est_data* est_sigma*}]
set_input_delay {*}$core_clock -max 360 $estimator_inputs
set_input_delay {*}$core_clock -min 0 $estimator_inputs
set_output_delay {*}$core_clock -max 360 [get_ports est_ready]
set_output_delay {*}$core_clock -min 0 [get_ports est_ready]

# DETECTOR (clk)
# The detector uses data, valid and ready unregistered, so 65% of the period is outside.
set detector_outputs [get_ports {det_valid det_last det_eos det_data* det_order*}]
set_output_delay {*}$core_clock -max $detector_budget $detector_outputs
set_output_delay {*}$core_clock -min 0 $detector_outputs
set_input_delay {*}$core_clock -max $detector_budget [get_ports det_ready]
set_input_delay {*}$core_clock -min 0 [get_ports det_ready]

# AHB (hclk)
set ahb_inputs [get_ports {hsel hwrite hready hresetn haddr* htrans* hsize* hwdata*}]
set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
set_input_delay {*}$fabric_clock -max 1250 $ahb_inputs
set_input_delay {*}$fabric_clock -min 0 $ahb_inputs
set_output_delay {*}$fabric_clock -max 1250 $ahb_outputs
set_output_delay {*}$fabric_clock -min 0 $ahb_outputs

# POWER HANDSHAKE (hclk)
set_input_delay {*}$fabric_clock -max 1250 [get_ports pwr_sleep_req]
set_input_delay {*}$fabric_clock -min 0 [get_ports pwr_sleep_req]
set_output_delay {*}$fabric_clock -max 1250 [get_ports pwr_sleep_ack]
set_output_delay {*}$fabric_clock -min 0 [get_ports pwr_sleep_ack]

# TEST
# Scan ports take a fifth of their clock's period. Chains 0 to 8 shift on clk, chain 9 on hclk.
set test_budget [expr {0.2 * $core_period}]
set fabric_test_budget [expr {0.2 * $fabric_period}]
set core_scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$core_clock -max $test_budget $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max $test_budget $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$fabric_clock -max $fabric_test_budget [get_ports {scan_in[9]}]
set_input_delay {*}$fabric_clock -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$fabric_clock -max $fabric_test_budget [get_ports {scan_out[9]}]
set_output_delay {*}$fabric_clock -min 0 [get_ports {scan_out[9]}]

# RESET
# rst_n is asserted asynchronously and released through a synchronizer on each clock,
# so it is bounded by one core period instead of a budget, and has no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# CLOCK CROSSINGS
# clk and hclk are asynchronous. Every crossing goes through a two-stage synchronizer or is
# held stable by a four-phase handshake, so its delay is bounded by one core period and it
# has no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
