# Partition repair and detailed placement

# Drive the outputs with BUFx6f. The outputs to the top's logic are loaded with 45 fF, and on P9 a
# BUFx3 port buffer took 123.6 ps and 240 ps of slew into that load (cpl_data[203], -6.8 ps at SS
# after the Vt ECO); repair did not resize the port buffers.
set output_port_buffer BUFx6f_ASAP7_75t_R
source $::env(FLOW_DIR)/place_detail.tcl
