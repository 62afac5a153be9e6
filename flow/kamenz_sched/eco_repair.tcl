# Top-level timing ECO on the routed layout, with repair (make TOP_ECO=repair)
#
# The top's tree stage repairs setup on the placement's wire estimate, and no repair runs at the global
# route (see route_global.tcl). On S28 that estimate read -122.9 ps of setup at SS where the extracted
# layout reads -431.5 ps, since routed nets detour round the partitions and banks. This stage repairs
# slew, capacitance and setup at SS on the extracted layout, legalizes only the new and resized cells,
# takes the wires off the nets that these edits touched and the nets of the router's own violations,
# and routes the layout globally again. eco_route.tcl routes it in detail, in a stage of its own.

set input_db $::env(OUT_DIR)/routed.odb
source $::env(FLOW_DIR)/corners.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc stamp {text} {
    puts "eco: [clock format [clock seconds] -format %H:%M:%S] $text"
}

# Extract the layout as it was routed, in a session of its own (see eco_extract.tcl)
stamp "extraction"
exec openroad -no_init -exit $::env(FLOW_DIR)/kamenz_sched/eco_extract.tcl >@ stdout 2>@ stderr
set spef $out_dir/eco_before.spef

# Nets that the repair changes have no extracted parasitics. They get the placement estimate, with the
# platform's signal wire resistance and capacitance raised by the factor that brings the estimate of
# S28's routed layout nearest to its extraction (see runs/).
set wire_factor 1.5
set_wire_rc -signal -resistance [expr {3.23151e-02 * $wire_factor}] -capacitance [expr {1.73323e-01 * $wire_factor}]
estimate_parasitics -placement
foreach corner $corners {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_corners eco_before

# Record each cell's master and place, to find what the repair adds, resizes or moves, and each net's
# pins, to find the nets whose pins the repair changes (pin swaps keep the cell and its place)
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}
set pins_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

# Repair slew and capacitance, then setup at SS on a bounded number of moves
# One move takes seconds at this size (see repair.tcl), so setup repair covers the worst 10% of the
# violating endpoints and stops after a fixed number of iterations: on S28, 400 iterations over the
# worst 5% took 11 minutes and left -241.2 ps on this stage's estimate.
# A first detailed route after this repair stopped with DRT-0206 (a pin not reached) on 19 nets whose
# pins a pin swap had exchanged, since their wires were kept; such nets are now routed again too.
# The resizer ran without an incremental global route here: with one open (global_route
# -start_incremental before the repair), a repair over the worst 20% stopped after 20 minutes with
# GRT-0703 (no segment connects to a pin's position).
stamp "repair_design"
repair_design -slew_margin 10 -cap_margin 10
report_corners eco_design
stamp "repair_timing"
repair_timing -setup -setup_margin 0 -repair_tns 10 -max_iterations 800
report_corners eco_setup
stamp "legalization"

# Legalize only new and resized cells: lock every other placed cell around the detailed placement
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
        continue
    }
    if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find the nets to route again: those of added cells, and of cells that moved or changed outline
# A Vt swap keeps the outline and pins, so its nets keep their wires.
set touched {}
set added 0
set resized 0
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] old_master old_location
        regsub {_(L|R|SL)$} $old_master {} old_base
        regsub {_(L|R|SL)$} $master {} new_base
        if {$old_master eq $master && $old_location eq [$inst getLocation]} {
            continue
        }
        if {$old_base eq $new_base && $old_location eq [$inst getLocation]} {
            incr swapped
            continue
        }
        incr resized
    } else {
        incr added
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
set removed 0
dict for {name value} $before {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
stamp "$added cells added, $removed removed, $resized resized or moved, $swapped swapped to another Vt"

# Add the nets whose pins changed: pin swaps, and nets that a removed buffer merged
set rewired 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $touched $name]} {
        continue
    }
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set touched $name 1
        incr rewired
    }
}
stamp "$rewired more nets whose pins changed"

# Add the nets of the router's own violations, except the supplies
set drc_nets 0
set report [open $reports/route_drc.rpt]
while {[gets $report line] >= 0} {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        set name [string map {\\ {}} $name]
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched $name]} {
            dict set touched $name 1
            incr drc_nets
        }
    }
}
close $report

# Take the wires off those nets, so that the routers route them again
set destroyed 0
dict for {name value} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
stamp "[dict size $touched] nets to route again ($drc_nets from the router's violations), $destroyed wires taken off"

# Route globally again, as the global route stage does (see route_global.tcl)
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
foreach layer {M4 M5 M6 M7} {
    set_global_routing_layer_adjustment $layer 0.25
}
stamp "global routing"
pin_access
set congestion_file $reports/eco_congestion.rpt
file delete -force $congestion_file
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $congestion_file -verbose
write_db $out_dir/eco_grt.odb
stamp "global route written"
