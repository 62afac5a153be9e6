# Top-level global routing

set input_db $::env(OUT_DIR)/cts.odb
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Leave room for the detailed router, most on M2 under the follow-pin rails
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
foreach layer {M4 M5 M6 M7} {
    set_global_routing_layer_adjustment $layer 0.25
}

# Take the tree's non-default rules off
# With overflow left after its iterations, the router drops the rule of one clock net and starts its
# iterations again (GRT-0273), which after 30 iterations of one to three minutes each began a second round.
set rules 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr rules
    }
}
puts "route_global: non-default rules taken off $rules nets"

# Route with a bounded number of congestion iterations, and keep what is left for the detailed router
# The flow's 100 iterations were still running after 34 and two hours (S25), so the top stops at 10.
pin_access
set congestion_file $reports/route_global_congestion.rpt
file delete -force $congestion_file
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $congestion_file -verbose

# Count the overflow that is left, by the congestion report
# The router writes the report only where congestion is left, so a missing report counts as none.
proc count_overflow {file} {
    set overflow 0
    if {![file exists $file]} {
        return 0
    }
    set report [open $file]
    while {[gets $report line] >= 0} {
        if {[regexp {overflow:([0-9]+)} $line -> value]} {
            incr overflow $value
        }
    }
    close $report
    return $overflow
}
puts "route_global: overflow [count_overflow $congestion_file] in $congestion_file"

write_db $out_dir/grt.odb

# No repair at this stage
# With repair_design and the bounded repair of repair.tcl inside an incremental route, the first run of
# this script on the top (S28) printed no progress line of repair_design in 25 minutes over 84,339 nets,
# and was stopped. The route goes to the detailed router as it is; the timing below is read only.

# Report timing on the global route
set_max_fanout 24 [current_design]
estimate_parasitics -global_routing
report_corners route_global
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/route_global_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/route_global_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_global_electrical.txt
