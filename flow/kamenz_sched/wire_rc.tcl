# Top-level wire RC

# Signal wire on the Steiner length, fitted to the extraction of the routed top
# Resistance is in kohm/um and capacitance in fF/um. Nets under 10 um read 82 ohm/um and 0.19 fF/um
# on their Steiner length, most of it in vias, and nets over 25 um 36 ohm/um and 0.24 fF/um. One long
# net in ten is routed at 1.9 times its Steiner length or more, round the partitions and the bank row,
# so the placement estimate still reads the worst paths short of extraction.
set wire_rc_signal {4.24e-02 2.31e-01}

# Layer capacitance for the global route's parasitics, fitted to the routed wire by layer
# Resistance stays at the platform's values. The extraction's lower M2 and M3 resistance made the
# global route read 23 ps more optimistic than extraction on the same layout.
set wire_rc_layers {
    M2 4.62311e-02 1.903e-01
    M3 3.63251e-02 1.556e-01
    M4 2.03083e-02 2.278e-01
    M5 1.93005e-02 1.679e-01
    M6 1.18619e-02 1.989e-01
    M7 1.25311e-02 1.624e-01
}

proc apply_wire_rc {} {
    lassign $::wire_rc_signal resistance capacitance
    set_wire_rc -signal -resistance $resistance -capacitance $capacitance
    foreach {layer resistance capacitance} $::wire_rc_layers {
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
}

# Set the fitted values again before every estimate
# The shared stages source the platform's setRC.tcl after a level's own scripts are read, which would
# put the platform's values back.
if {[info commands estimate_parasitics_platform_rc] eq ""} {
    rename estimate_parasitics estimate_parasitics_platform_rc
    proc estimate_parasitics {args} {
        apply_wire_rc
        estimate_parasitics_platform_rc {*}$args
    }
}
