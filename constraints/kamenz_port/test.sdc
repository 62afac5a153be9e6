# Port partition, test modes

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
# The top's wires to the north logic and the next ring node load these outputs with up to 43 fF (S28)
set_load 45 [get_ports {req_ready queues_empty credits_loaded cpl_* ring_out_* scan_out*}]

# Derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The queue SRAMs have only a typical Liberty view, so their arcs carry 10% on top of the OCV derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Test mode bypasses the reset synchronizers, and scan_en selects shift or capture
set_case_analysis 1 [get_ports test_mode]
# Scan enable is fixed by the mode file that sources this one
set_case_analysis $scan_enable [get_ports scan_en]

# Budgets against the mean arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Core domain ports
set core_inputs [get_ports {rst_n req_valid req_data* ll_crd_req ll_crd_rwd ll_rsp_valid ll_rsp_data*}]
set core_outputs [get_ports {req_ready queues_empty credits_loaded cpl_* ll_req_valid ll_req_data*}]
set_input_delay {*}$outside -max 3000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 3000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Ring domain ports
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data* port_id*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_outside -max 3000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 3000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Scan ports carry the top wire to the north edge on top of the top's 30%
set_input_delay {*}$outside -max 3300 [get_ports {scan_in[0]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[0]}]
set_input_delay {*}$ring_outside -max 3300 [get_ports {scan_in[1]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$outside -max 3300 [get_ports {scan_out[0]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0]}]
set_output_delay {*}$ring_outside -max 3300 [get_ports {scan_out[1]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[1]}]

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
