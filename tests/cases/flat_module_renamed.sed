# Partition netlist under another module name
s/^module kamenz_port /module kamenz_port_old /
