# Trial global route of the placed top

set input_db [expr {[info exists ::env(TRIAL_DB)] ? $::env(TRIAL_DB) : "$::env(OUT_DIR)/placed.odb"}]
source $::env(FLOW_DIR)/setup.tcl
source $platform_dir/setRC.tcl
set_level_layers
set trial_dir [expr {[info exists ::env(TRIAL_DIR)] ? $::env(TRIAL_DIR) : "$out_dir/trial"}]
file mkdir $trial_dir

# Use the global route stage's layer adjustments
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
foreach layer {M4 M5 M6 M7} {
    set_global_routing_layer_adjustment $layer 0.25
}

# Route with three congestion iterations, as the floorplan trials of S11 to S23 did
# The placed database has ideal clocks, so the clock nets route as signals here.
set congestion_file $trial_dir/congestion.rpt
file delete -force $congestion_file
pin_access
global_route -congestion_iterations 3 -allow_congestion -congestion_report_file $congestion_file -verbose

# Sum the overflow by 20 um box
set boxes [dict create]
set total 0
set report [open $congestion_file]
while {[gets $report line] >= 0} {
    if {[regexp {overflow:([0-9]+)} $line -> value]} {
        set overflow $value
    } elseif {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\)} $line -> x y]} {
        set key [format "%03d %03d" [expr {int($x / 20) * 20}] [expr {int($y / 20) * 20}]]
        dict incr boxes $key $overflow
        incr total $overflow
    }
}
close $report
puts "route_trial: overflow $total in $congestion_file"
set ranked [lsort -integer -decreasing -index 1 [lmap {key value} $boxes {list $key $value}]]
foreach entry [lrange $ranked 0 11] {
    lassign $entry key value
    lassign $key x y
    puts "route_trial: box x [scan $x %d]-[expr {[scan $x %d] + 20}] um, y [scan $y %d]-[expr {[scan $y %d] + 20}] um: overflow $value"
}
