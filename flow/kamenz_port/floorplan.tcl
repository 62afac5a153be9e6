# Partition floorplan

source $::env(FLOW_DIR)/setup.tcl

read_verilog $out_dir/synth.v
link_design kamenz_port

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Size the core for 54% with every flop already a scan flop
set cell_area 0.0
set macro_area 0.0
set scan_master_area [expr {1.35 * 0.27}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match DFFHQNx1_* [$master getName]]} {
        set cell_area [expr {$cell_area + $scan_master_area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization 0.54
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# Keep the plan's shape of 72 by 122
set row_height 0.27
set site_width 0.054
set aspect [expr {122.0 / 72.0}]
set core_width [expr {$site_width * ceil(sqrt($core_area / $aspect) / $site_width)}]
set core_height [expr {$row_height * ceil($core_area / $core_width / $row_height)}]
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts "floorplan: cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2"
puts "floorplan: core [format %.3f $core_width] x [format %.3f $core_height] um, die [format %.3f $die_width] x [format %.3f $die_height] um"

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Split the queue SRAMs between the west and east edges, pins facing inward
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        lappend srams [$inst getName]
    }
}
set srams [lsort -dictionary $srams]
set west_count [expr {([llength $srams] + 1) / 2}]
set west [lrange $srams 0 [expr {$west_count - 1}]]
set east [lrange $srams $west_count end]

set sram_width 8.36
set sram_height 33.6
set sram_gap 6.48
proc place_column {names x orientation} {
    set count [llength $names]
    set stack [expr {$count * $::sram_height + ($count - 1) * $::sram_gap}]
    set y [expr {$::margin + $::row_height * round(($::core_height - $stack) / 2 / $::row_height)}]
    foreach name $names {
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation
        puts "floorplan: $name at ([format %.3f $x], [format %.3f $y]) $orientation"
        set y [expr {$y + $::sram_height + $::sram_gap}]
    }
}
place_column $west $margin MY
place_column $east [expr {$margin + $core_width - $sram_width}] R0

# Pins by interface and edge
set north_pins [get_ports {req_* queues_empty credits_loaded cpl_* port_id* clk ring_clk rst_n ring_rst_n scan_* test_mode}]
set south_pins [get_ports {ll_*}]
set west_pins [get_ports {ring_in_*}]
set east_pins [get_ports {ring_out_*}]

# Keep the ring pins off the SRAM columns, above the stacks
set stack_top [expr {$margin + $core_height - ($core_height - $west_count * $sram_height - ($west_count - 1) * $sram_gap) / 2}]
set side_low [expr {$stack_top + 2.0}]
set side_high [expr {$die_height - 3.0}]
set_io_pin_constraint -pin_names $north_pins -region top:*
set_io_pin_constraint -pin_names $south_pins -region bottom:*
set_io_pin_constraint -pin_names $west_pins -region left:$side_low-$side_high
set_io_pin_constraint -pin_names $east_pins -region right:$side_low-$side_high
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks

# Insert taps every 25 um, closer than the 30 um rule, and keep rows clear of the SRAM pins
set sram_halo 1.08
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $sram_halo -halo_width_y $sram_halo

write_db $out_dir/floorplan.odb
