# Top level, functional mode

# Clocks
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Clock gates in the flow, before the tree is built
# A gate is clocked ahead of the registers that drive its enable, by the depth of the tree below it
# (120 ps or so at SS in the top's tree trial), so placement times each enable against that early edge.
# Sign-off and the stages after the tree time the built tree, so they drop the estimate.
if {![info exists ::hold_test_pins]} {
    set clock_gates [get_pins *u_icg/CLK]
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        unset_clock_latency $clock_gates
    } else {
        set_clock_latency -120 $clock_gates
    }
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The banks have only a typical Liberty view, so their arcs carry 10% on top of the OCV derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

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

# Home agent
set ha_inputs [get_ports {ha_req*_valid ha_req*_data* ha_cpl_ready}]
set ha_outputs [get_ports {ha_req*_ready ha_cpl_valid ha_cpl_data*}]
set_input_delay {*}$outside -max 620 $ha_inputs
set_input_delay {*}$outside -min 0 $ha_inputs
set_output_delay {*}$outside -max 600 $ha_outputs
set_output_delay {*}$outside -min 0 $ha_outputs

# Link layers
set ll_requests [get_ports {ll*_req_valid ll*_req_data*}]
set ll_credits [get_ports {ll*_crd_req ll*_crd_rwd}]
set ll_responses [get_ports {ll*_rsp_valid ll*_rsp_data*}]
set_output_delay {*}$outside -max 470 $ll_requests
set_output_delay {*}$outside -min 0 $ll_requests
set_input_delay {*}$outside -max 410 $ll_credits
set_input_delay {*}$outside -min 0 $ll_credits
set_input_delay {*}$outside -max 450 $ll_responses
set_input_delay {*}$outside -min 0 $ll_responses

# Way bit 2 of a request is tied low in the partition at WAYS = 4, so the partition's view has no arc to it. Hold it constant rather than leave an endpoint without a path.
set_case_analysis 0 [get_ports {ll*_req_data[55]}]

# Register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_outside -max 2000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 2000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Scan ports, even chains on clk and odd chains on ring_clk
set core_scan_in [get_ports {scan_in[0] scan_in[2] scan_in[4] scan_in[6] scan_in[8]}]
set ring_scan_in [get_ports {scan_in[1] scan_in[3] scan_in[5] scan_in[7] scan_in[9]}]
set core_scan_out [get_ports {scan_out[0] scan_out[2] scan_out[4] scan_out[6] scan_out[8]}]
set ring_scan_out [get_ports {scan_out[1] scan_out[3] scan_out[5] scan_out[7] scan_out[9]}]
set_input_delay {*}$outside -max 353 $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_input_delay {*}$ring_outside -max 1500 $ring_scan_in
set_input_delay {*}$ring_outside -min 0 $ring_scan_in
set_output_delay {*}$outside -max 353 $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out
set_output_delay {*}$ring_outside -max 1500 $ring_scan_out
set_output_delay {*}$ring_outside -min 0 $ring_scan_out

# Test controls, on clk alone so that their paths into the ring domain keep the crossing bound
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 353 $test_controls
set_input_delay {*}$outside -min 0 $test_controls

# The flow leaves the test controls free, so that the shift paths get hold repair and both nets
# get buffer trees. Their setup belongs to the shift and capture modes at the 10 ns scan clock,
# so the flow drops it here.
if {![info exists ::hold_test_pins]} {
    set_false_path -setup -from $test_controls
}

# Asynchronous resets
# Both reset pins are asynchronous and meet only the reset synchronizers in this mode. Give them a zero input delay so that the timer starts paths there, a bound of one core period and no hold check.
# The delay has no reference pin: the bound ignores clock latency, and a delay counted from the registers' mean arrival put the top's reset paths 468 ps over it once the tree was built.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Crossings between clk and ring_clk
# Paths between the clocks are the commit synchronizers, the working registers that they qualify and the static test controls. Bound them to one core period so that every bit of a copied word settles within one clk cycle, and drop the hold check, which means nothing between unrelated clocks.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
