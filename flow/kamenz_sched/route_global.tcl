# Top-level global routing

source $::env(FLOW_DIR)/kamenz_sched/repair.tcl
source $::env(FLOW_DIR)/route_global.tcl
