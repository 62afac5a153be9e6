# Top-level global placement

# Place for routability as well as wire length
# On the placement of S14, the routability pass took a global route's overflow after three iterations
# from 54,457 to 31,837, for 26 ps of setup after repair.
rename global_placement place_cells
proc global_placement {args} {
    place_cells -routability_driven {*}$args
}

# Estimate wires with the top's fitted RC
source $::env(FLOW_DIR)/kamenz_sched/wire_rc.tcl

# Check, place and stitch the scan chains as at the partition
source $::env(FLOW_DIR)/place_global.tcl
