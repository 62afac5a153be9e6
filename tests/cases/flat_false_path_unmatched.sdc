# Partition shift constraints with a false path to a pin that the partition lacks

# Read the committed shift constraints of the partition
source [file join [file dirname [info script]] ../../constraints/kamenz_port/shift.sdc]

# Drop hold at a reset synchronizer stage that the partition does not have
set_false_path -hold -from [get_ports rst_n] -to [get_pins {u_reset_sync.stage9_reg/D}]
