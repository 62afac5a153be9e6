# Top level, test modes

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The banks have only a typical Liberty view, so their arcs carry 10% on top of the OCV derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# Test mode bypasses the reset synchronizers, and scan_en selects shift or capture
set_case_analysis 1 [get_ports test_mode]
# Scan enable is fixed by the mode file that sources this one
set_case_analysis $scan_enable [get_ports scan_en]

# Budgets against the mean arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Core domain ports
set core_inputs [get_ports {rst_n ha_req*_valid ha_req*_data* ha_cpl_ready ll*_crd_req ll*_crd_rwd ll*_rsp_valid ll*_rsp_data*}]
set core_outputs [get_ports {ha_req*_ready ha_cpl_valid ha_cpl_data* ll*_req_valid ll*_req_data*}]
lappend core_inputs {*}[get_ports {scan_in[0] scan_in[2] scan_in[4] scan_in[6] scan_in[8]}]
lappend core_outputs {*}[get_ports {scan_out[0] scan_out[2] scan_out[4] scan_out[6] scan_out[8]}]
set_input_delay {*}$outside -max 3000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 3000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Way bit 2 of a request is tied low in the partition at WAYS = 4, so the partition's view has no arc to it. Hold it constant rather than leave an endpoint without a path.
set_case_analysis 0 [get_ports {ll*_req_data[55]}]

# Ring domain ports
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
lappend ring_inputs {*}[get_ports {scan_in[1] scan_in[3] scan_in[5] scan_in[7] scan_in[9]}]
lappend ring_outputs {*}[get_ports {scan_out[1] scan_out[3] scan_out[5] scan_out[7] scan_out[9]}]
set_input_delay {*}$ring_outside -max 3000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 3000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Reset synchronizers
# In test mode the bypass takes each reset from its pin, so the synchronizer flops reach no register
# or output, and they are on no scan chain. Their first stage keeps a setup check from the pin but
# drops the hold check, which has no effect to protect.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}] -to [get_pins {u_reset_sync.stage1_reg/D u_ring_reset_sync.stage1_reg/D}]

# Crossings between clk and ring_clk
# The tester clocks stay unrelated, as in functional mode. Keep the functional bound of one core period so that capture cannot hide a slow crossing, and drop the hold check between the clocks.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
