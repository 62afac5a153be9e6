# Partition shift budgets with a port that the partition lacks

# Read the committed shift constraints of the partition
source [file join [file dirname [info script]] ../../constraints/kamenz_port/shift.sdc]

# Budget a credit input under a name that no port has
set_input_delay -clock clk -max 3000 [get_ports ll_crd_rwx]
