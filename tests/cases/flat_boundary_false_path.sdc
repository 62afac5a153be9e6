# Shift mode with the paths through one partition pin cut

# Read the committed shift constraints of the top
source [file join [file dirname [info script]] ../../constraints/kamenz_sched/shift.sdc]

# Cut every path through the credit pin of partition 0, which leaves that boundary port without a path
set_false_path -through [get_pins u_port0/ll_crd_rwd]
