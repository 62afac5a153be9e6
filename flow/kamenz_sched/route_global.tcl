# Top-level global routing

set input_db $::env(OUT_DIR)/cts.odb
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/kamenz_sched/wire_rc.tcl
source $::env(FLOW_DIR)/kamenz_sched/repair.tcl
# Hold repair here works on the routed estimate, so it keeps no extra setup slack
set ::hold_setup_margin 0
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_max_fanout 24 [current_design]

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

# Give each load of a tie cell a tie cell of its own, beside the load
# One TIELO drives the partitions' port_id pins and a decoder register across the die, and its net
# reached 570 ps of slew at SS. repair_design does not buffer a constant net, and repair_tie_fanout
# stopped here with a floating-point exception in the detailed placer (pointOffMacro).
proc repair_ties {} {
    set block [ord::get_db_block]
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match TIE* [$master getName]]} {
            continue
        }
        foreach output [$inst getITerms] {
            set net [$output getNet]
            if {![$output isOutputSignal] || $net eq "NULL"} {
                continue
            }
            set loads [lsearch -all -inline -not -exact [$net getITerms] $output]
            foreach load [lrange $loads 1 end] {
                set name tiefanout_$count
                set tie [odb::dbInst_create $block $master $name]
                set tie_net [odb::dbNet_create $block ${name}_net]
                lassign [$load getAvgXY] found x y
                $tie setLocation $x $y
                $tie setPlacementStatus PLACED
                [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
                $load disconnect
                $load connect $tie_net
                incr count
            }
        }
    }
    global_connect
    puts "route_global: $count tie cells added, one a load"
}
repair_ties
join_fences
detailed_placement -max_displacement {60 60}
check_placement -verbose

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

# Count slew, capacitance and fanout misses at each corner, write them to the stage's report, and
# return the pins that miss
proc report_electrical {stage} {
    set file [open $::reports/${stage}_electrical.txt w]
    set pins {}
    foreach corner $::corners {
        set text [sta::redirect_string_begin; report_check_types -scenes $corner -max_slew -max_capacitance \
            -max_fanout -violators -no_line_splits; sta::redirect_string_end]
        puts $file "== $corner"
        puts $file $text
        set counts {slew 0 capacitance 0 fanout 0}
        set kind ""
        foreach line [split $text "\n"] {
            set line [string trim $line]
            if {[regexp {^max (slew|capacitance|fanout)$} $line -> kind]} {
                continue
            }
            if {$kind ne "" && [string match {*(VIOLATED)} $line]} {
                dict incr counts $kind
                dict set pins [lindex $line 0] 1
                continue
            }
            if {$line eq "" || [string match Pin* $line] || [regexp {^-+$} $line]} {
                continue
            }
            close $file
            error "$stage: unparsed line in the electrical report: $line"
        }
        puts "$stage: $corner electrical misses [tcl::mathop::+ {*}[dict values $counts]]:\
            slew [dict get $counts slew], capacitance [dict get $counts capacitance], fanout [dict get $counts fanout]"
    }
    close $file
    return [dict keys $pins]
}

# Size up the buffer that drives a clock net with a slew miss, one step
# repair_design leaves clock nets alone, and the second level behind port 1's head gate reached
# 358 ps at SS on S28's global route. Call it only ahead of a full estimate, since the resizer stops
# with EST-0104 (inconsistent parasitics) on a cell that changed behind its back.
proc size_up_clock_drivers {pins} {
    set sizes {BUFx4 BUFx8 BUFx12 BUFx16f BUFx24}
    set block [ord::get_db_block]
    set done {}
    foreach name $pins {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {$pin eq ""} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [dict exists $done [$net getName]]} {
            continue
        }
        dict set done [$net getName] 1
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_[A-Z]+)$} $master -> size flavor]} {
            puts "route_global: clock net [$net getName] driven by $master, left as it is"
            continue
        }
        set next [lindex $sizes [expr {[lsearch $sizes $size] + 1}]]
        if {$next eq "" || [lsearch $sizes $size] < 0} {
            puts "route_global: clock net [$net getName] driven by $master, left as it is"
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster ${next}_$flavor]
        puts "route_global: [$inst getName] on clock net [$net getName] made ${next}_$flavor"
    }
}

# Report timing on the global route
estimate_parasitics -global_routing
report_corners route_global_before_repair
report_electrical route_global_before_repair

# Repair on the global route's parasitics, with the placement estimate on the nets that repair changes
# With the global route's parasitics as the resizer's source, each changed net is routed again before
# the next move, and with congestion left the router's incremental passes made repair_design print
# no progress in 25 minutes (S28). The route's parasitics are therefore read back from SPEF and the
# source stays the placement estimate, so the changed nets are routed once, when the repair is done.
proc annotate_global_route {} {
    estimate_parasitics -global_routing -spef_file $::out_dir/route_global.spef
    estimate_parasitics -placement
    foreach corner $::corners {
        read_spef -corner $corner $::out_dir/route_global_$corner.spef
    }
}


# Repair in the partition's order, then legalize and route the changed nets
annotate_global_route
report_corners route_global_annotated
global_route -start_incremental
puts "route_global: [clock format [clock seconds] -format %H:%M:%S] repair_design"
repair_design -slew_margin 20 -cap_margin 20
report_electrical route_global_design
puts "route_global: [clock format [clock seconds] -format %H:%M:%S] repair_timing"
repair_timing -setup
repair_timing -hold
puts "route_global: [clock format [clock seconds] -format %H:%M:%S] legalization"
join_fences
detailed_placement -max_displacement {60 60}
check_placement -verbose
set congestion_file $reports/route_global_repair_congestion.rpt
file delete -force $congestion_file
global_route -end_incremental -allow_congestion -congestion_report_file $congestion_file
puts "route_global: overflow [count_overflow $congestion_file] after repair"

# Repair what the new routes still break
# The repair saw the changed nets on the placement estimate, so a long net that it buffered can
# still miss once routed.
estimate_parasitics -global_routing
for {set round 1} {$round <= 2} {incr round} {
    set misses [report_electrical route_global_routed_$round]
    if {[llength $misses] == 0} {
        break
    }
    size_up_clock_drivers $misses
    annotate_global_route
    global_route -start_incremental
    repair_design -slew_margin 20 -cap_margin 20
    join_fences
    detailed_placement -max_displacement {60 60}
    check_placement -verbose
    file delete -force $congestion_file
    global_route -end_incremental -allow_congestion -congestion_report_file $congestion_file
    puts "route_global: overflow [count_overflow $congestion_file] after repair round $round"
    estimate_parasitics -global_routing
}

write_db $out_dir/grt.odb

# Report timing on the global route
report_corners route_global
report_electrical route_global
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/route_global_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/route_global_hold_paths.txt
