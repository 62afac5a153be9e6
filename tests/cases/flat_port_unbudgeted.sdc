# Partition shift budgets that leave ll_crd_rwd out

# Clocks and test controls as in the committed test constraints
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Budget every port but ll_crd_rwd
set core_inputs [get_ports {rst_n req_valid req_data* ll_crd_req ll_rsp_valid ll_rsp_data*}]
set core_outputs [get_ports {req_ready queues_empty credits_loaded cpl_* ll_req_valid ll_req_data*}]
set_input_delay -clock clk -max 3000 $core_inputs
set_input_delay -clock clk -min 0 $core_inputs
set_output_delay -clock clk -max 3000 $core_outputs
set_output_delay -clock clk -min 0 $core_outputs
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data* port_id*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay -clock ring_clk -max 3000 $ring_inputs
set_input_delay -clock ring_clk -min 0 $ring_inputs
set_output_delay -clock ring_clk -max 3000 $ring_outputs
set_output_delay -clock ring_clk -min 0 $ring_outputs
set_input_delay -clock clk -max 3300 [get_ports {scan_in[0]}]
set_input_delay -clock ring_clk -max 3300 [get_ports {scan_in[1]}]
set_output_delay -clock clk -max 3300 [get_ports {scan_out[0]}]
set_output_delay -clock ring_clk -max 3300 [get_ports {scan_out[1]}]
