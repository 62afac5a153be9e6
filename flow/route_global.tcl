# Global routing

set input_db $::env(OUT_DIR)/cts.odb
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_max_fanout 24 [current_design]

# Leave room for the detailed router, most on M2 under the follow-pin rails
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
foreach layer {M4 M5 M6 M7} {
    if {$layer eq "M7" && $top_layer ne "M7"} {
        continue
    }
    set_global_routing_layer_adjustment $layer 0.25
}

# Route, stopping on any overflow
# global_route fails when overflow is left after its congestion iterations, so a database that it writes has none.
pin_access
set congestion_file $reports/route_global_congestion.rpt
file delete -force $congestion_file
if {[catch {global_route -congestion_iterations 100 -congestion_report_file $congestion_file -verbose} message]} {
    write_db $out_dir/grt_congested.odb
    puts "route_global: FAIL $message"
    puts "route_global: congestion in $congestion_file, database in $out_dir/grt_congested.odb"
    error "route_global: overflow left after global routing"
}
puts "route_global: overflow 0"

# Report timing with global-route parasitics
estimate_parasitics -global_routing
report_corners route_global_before_repair

# Repair on the routed estimate and route the changed nets again
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0 -repair_tns 100
if {[file exists $::env(FLOW_DIR)/$level/hold_margin.tcl]} {
    source $::env(FLOW_DIR)/$level/hold_margin.tcl
}
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
join_fences
detailed_placement -max_displacement {60 60}
check_placement -verbose
if {[catch {global_route -end_incremental -congestion_report_file $congestion_file} message]} {
    write_db $out_dir/grt_congested.odb
    puts "route_global: FAIL $message"
    error "route_global: overflow left after the repair"
}
puts "route_global: overflow 0 after repair"

# Report timing
estimate_parasitics -global_routing
report_corners route_global
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/route_global_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/route_global_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_global_electrical.txt

write_db $out_dir/grt.odb
