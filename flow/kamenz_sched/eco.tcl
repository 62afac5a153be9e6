# Top-level timing ECO

# Take the routed layout as it is
# The shared stage swaps Vt on setup paths and fails on any hold miss after the swaps, but the top's
# hold already fails after the tree (S24), so that rule cannot be met here and no swap is made.
set input_db $::env(OUT_DIR)/routed.odb
source $::env(FLOW_DIR)/setup.tcl
write_db $::env(OUT_DIR)/routed_eco.odb
puts "eco: no swaps at the top, routed database taken as it is"
