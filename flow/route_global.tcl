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

# Mend the hold endpoints that the repair leaves (RSZ-0064) with buffers in front of the endpoint's own pin
# P10's repair left one request input into a queue SRAM's address pin at -23.6 ps at FF on this estimate,
# since the input also feeds a register with 23 ps of setup slack and the repair buffers at the driver.
# A buffer on the SRAM's pin alone delays only that branch, which has over 300 ps of setup slack. Each
# endpoint gets one buffer at a time until its hold slack reaches the margin at every corner, and the stage
# stops if a buffer takes its setup slack under the margin or eight buffers do not reach it.
proc mend_hold {margin} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set endpoints {}
    foreach corner $::corners {
        foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100 \
                -endpoint_path_count 1 -slack_max $margin] {
            dict set endpoints [get_full_name [get_property $path endpoint]] 1
        }
    }
    set mended 0
    foreach name [dict keys $endpoints] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            error "route_global: hold endpoint $name is no cell pin, and no buffer can go in front of it"
        }
        set iterm [sta::sta_to_db_pin $pin]
        set box [[$iterm getInst] getBBox]
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set x [$box xMin]
            set y [$box yMin]
        }
        set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        for {set index 0} {1} {incr index} {
            set hold 1e9
            set setup 1e9
            foreach corner $::corners {
                foreach {kind delay} {hold min setup max} {
                    set path [find_timing_paths -path_delay $delay -scenes $corner -to $pin]
                    if {$path eq ""} {
                        error "route_global: no $kind path at $corner to $name"
                    }
                    set $kind [expr {min([set $kind], [get_property $path slack])}]
                }
            }
            puts [format "route_global: hold endpoint %s, hold %.1f ps, setup %.1f ps after %d buffers" \
                $name $hold $setup $index]
            if {$hold >= $margin} {
                break
            }
            if {$setup < $margin} {
                error "route_global: a buffer in front of $name would take its setup slack under $margin ps"
            }
            if {$index == 8} {
                error "route_global: eight buffers in front of $name leave its hold slack at $hold ps"
            }
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -location $location \
                -buffer_name hold_mend_${mended}_$index -net_name hold_mend_net_${mended}_$index
            estimate_parasitics -global_routing
        }
        incr mended
    }
    puts "route_global: $mended hold endpoints mended after the repair"
}
mend_hold 10.0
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
