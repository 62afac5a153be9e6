# Top-level clock tree

# Give each partition clock pin a leaf buffer of its own
# The partitions' clock pins are macro sinks, and with the default clustering the tree builder hung two
# ring_clk pins 216 um apart on one leaf, whose slew reached 224 ps at SS.
rename clock_tree_synthesis build_clock_tree
proc clock_tree_synthesis {args} {
    build_clock_tree {*}$args -macro_clustering_size 1 -macro_clustering_max_diameter 20
}

# Build, repair and report as at the partition
source $::env(FLOW_DIR)/cts.tcl
