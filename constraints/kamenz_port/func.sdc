# Port partition, functional mode

# Clocks
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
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

# Hold the test pins in sign-off only. The flow reads this file with them free, so that shift paths get hold repair.
if {[info exists ::hold_test_pins]} {
    # Functional mode runs with scan and the reset bypass off
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# Budgets against the mean arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Requests from the steering register
set request_inputs [get_ports {req_valid req_data*}]
set_input_delay {*}$outside -max 500 $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs

# Ready, status and beats to the top
set top_outputs [get_ports {req_ready queues_empty credits_loaded cpl_*}]
set_output_delay {*}$outside -max 800 $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs

# Link layer, through one top-level buffer
set ll_requests [get_ports {ll_req_valid ll_req_data*}]
set ll_credits [get_ports {ll_crd_req ll_crd_rwd}]
set ll_responses [get_ports {ll_rsp_valid ll_rsp_data*}]
set_output_delay {*}$outside -max 510 $ll_requests
set_output_delay {*}$outside -min 0 $ll_requests
set_input_delay {*}$outside -max 550 $ll_credits
set_input_delay {*}$outside -min 0 $ll_credits
set_input_delay {*}$outside -max 600 $ll_responses
set_input_delay {*}$outside -min 0 $ll_responses

# Register ring, to and from the neighbouring nodes, and port_id, which only the ring node reads
set ring_inputs [get_ports {ring_in_valid ring_in_data* port_id*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_outside -max 3000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 3000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Scan ports, chain 0 on clk and chain 1 on ring_clk
set_input_delay {*}$outside -max 353 [get_ports {scan_in[0]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[0]}]
set_input_delay {*}$ring_outside -max 1500 [get_ports {scan_in[1]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$outside -max 353 [get_ports {scan_out[0]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0]}]
set_output_delay {*}$ring_outside -max 1500 [get_ports {scan_out[1]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[1]}]

# Test controls, on clk alone so that their paths into the ring domain keep the crossing bound
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 353 $test_controls
set_input_delay {*}$outside -min 0 $test_controls

# Asynchronous resets
# Both reset pins are asynchronous and meet only the reset synchronizers in this mode. Give them a zero input delay so that the timer starts paths there, a bound of one core period and no hold check.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Crossings between clk and ring_clk
# Paths between the clocks are the commit synchronizers, the working registers that they qualify and the static test controls. Bound them to one core period so that every bit of a copied word settles within one clk cycle, and drop the hold check, which means nothing between unrelated clocks.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
