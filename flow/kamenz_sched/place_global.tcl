# Top-level global placement

# Place for routability as well as wire length
# On the placement of S14, the routability pass took a global route's overflow after three iterations
# from 54,457 to 31,837, for 26 ps of setup after repair.
# Place at a target density of 0.40 instead of the shared 0.62
# At 0.62 the placer packed the band's logic beside the gap's mouth to 58 to 60% (S35), and a trial
# global route of S35's legalized placement overflowed 14,075 times, 3,853 of them in the 20 um box at
# partition 2's upper-left corner (S28 on the RTL before the decoders' stage 2 registers: 1,591). At 0.40
# the same netlist gave 1,673, for 20 ps of setup after placement repair (trials d40 and d50 in the run
# records; at 0.50 the trial route stopped with GRT-0228).
# Place for timing too
# The arbitration's paths from the staging FIFOs to the banks, the head gates and the north strip's tag
# state are mostly wire. Placed by wire length alone, S40 read -42.1 ps (TNS -0.27 ns) after the
# placement's repair, 78,217 cells and a first global-route overflow of 716; driven by timing as well,
# the same netlist read -16.3 ps (TNS -0.05 ns) with 69,488 cells, and the global route's first pass
# overflowed 127 times and read -68.9 ps before its repair, against -233.7 ps (S42 against S40). The
# timing passes converged in 16 minutes on four threads; at 72,000 cells on an older netlist and density
# 0.62 they had kept reverting.
rename global_placement place_cells
proc global_placement {args} {
    set index [lsearch $args -density]
    if {$index >= 0} {
        set args [lreplace $args [expr {$index + 1}] [expr {$index + 1}] 0.40]
    }
    place_cells -timing_driven -routability_driven {*}$args
}

# Estimate wires with the top's fitted RC
source $::env(FLOW_DIR)/kamenz_sched/wire_rc.tcl

# Check, place and stitch the scan chains as at the partition
source $::env(FLOW_DIR)/place_global.tcl
