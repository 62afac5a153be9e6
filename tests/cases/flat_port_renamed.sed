# Partition netlist with one port renamed
s/\<ll_crd_rwd\>/ll_crd_rwx/g
