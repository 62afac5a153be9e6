# Top-level repair and detailed placement

# Estimate wires with the top's fitted RC, then repair and legalize as at the partition
source $::env(FLOW_DIR)/kamenz_sched/wire_rc.tcl
source $::env(FLOW_DIR)/place_detail.tcl
