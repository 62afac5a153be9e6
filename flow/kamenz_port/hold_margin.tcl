# Extra hold margin at the partition's boundary, for the flow's hold repair only
#
# Flat timing of S28 read the partition's input paths 2 to 14 ps under their hold share, and a
# 10 ps repair margin left 3.8 ps at FF, so the boundary paths need about 30 ps. P9 repaired every
# endpoint to 30 ps and took 11,853 hold buffers against 4,210 at 10 ps (P8), most of them on
# internal scan paths, with 45,375 cells against 37,472 and a detailed route of 3 h 44 min.
# The repair keeps its 10 ps margin and this file adds 20 ps at the boundary only: a second,
# earlier minimum arrival at each budgeted input and a second minimum output delay at each budgeted
# output, both against the SDC's own reference pins. Each tightens only hold; setup is unchanged.
# Sign-off reads the SDC alone. The file is read after the SDC, whose port lists it uses.
set boundary_hold_margin 20
set clk_inputs [get_ports {req_valid req_data* ll_crd_req ll_crd_rwd ll_rsp_valid ll_rsp_data* scan_in[0] scan_en test_mode}]
set ring_inputs_hold [get_ports {ring_in_valid ring_in_data* port_id* scan_in[1]}]
set clk_outputs [get_ports {req_ready queues_empty credits_loaded cpl_* ll_req_valid ll_req_data* scan_out[0]}]
set ring_outputs_hold [get_ports {ring_out_valid ring_out_data* scan_out[1]}]
set_input_delay {*}$::outside -min -$boundary_hold_margin -add_delay $clk_inputs
set_input_delay {*}$::ring_outside -min -$boundary_hold_margin -add_delay $ring_inputs_hold
set_output_delay {*}$::outside -min -$boundary_hold_margin -add_delay $clk_outputs
set_output_delay {*}$::ring_outside -min -$boundary_hold_margin -add_delay $ring_outputs_hold
puts "hold_margin: $boundary_hold_margin ps more at [expr {[llength $clk_inputs] + [llength $ring_inputs_hold]}] inputs and [expr {[llength $clk_outputs] + [llength $ring_outputs_hold]}] outputs"
