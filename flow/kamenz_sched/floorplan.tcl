# Top-level floorplan

source $::env(FLOW_DIR)/setup.tcl

read_verilog $out_dir/synth.v
link_design kamenz_sched

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# Find the partitions and banks by master
set ports {}
set banks {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        kamenz_port { lappend ports [$inst getName] }
        fakeram7_256x256 { lappend banks [$inst getName] }
    }
}
set ports [lsort -dictionary $ports]
set banks [lsort -dictionary $banks]
puts "floorplan: partitions $ports"
puts "floorplan: banks $banks"
set port_master [[ord::get_db] findMaster kamenz_port]
set port_width [um [$port_master getWidth]]
set port_height [um [$port_master getHeight]]

# Space the partitions so that every origin offset is a multiple of the M7 strap pitch
set strap_pitch 10.8
set keepout_size 40.0
set keepout_clearance 3.9
set channel_pitch [expr {$strap_pitch * ceil($port_width / $strap_pitch)}]
set keepout_pitch [expr {$strap_pitch * ceil(($port_width + $keepout_size + 2 * $keepout_clearance) / $strap_pitch)}]
set row_width [expr {2 * $channel_pitch + $keepout_pitch + $port_width}]
puts "floorplan: partition pitch [format %.3f $channel_pitch] um beside a channel, [format %.3f $keepout_pitch] um across the keep-out"

# Leave room at the sides for the ring nodes and port buffers
set row_height 0.27
set site_width 0.054
set side 24.516
set margin 1.08
set die_width [expr {$site_width * round(($row_width + 2 * $side) / $site_width)}]

# Stack partitions, routing band, banks and the home-agent logic from the south
set port_y 5.4
# The band under the bank row carries the four beat buses to every pair, and the north strip the
# pairs' read data to the completion register. At 20 um (S10) the band's logic spread over the bank row,
# and at 26 um (S13) around the partitions.
# The north strip holds the tag state, the line selector and the read muxes, whose nets cross it from
# east to west about 1,800 times at x = 260 um. At 32 um (S22) a trial route left 7,128 overflow there,
# and at 56 um 757 in the whole die (S23).
set band 30.0
set bank_width 33.25
set bank_height 84.0
set north_logic 56.0
set stack [expr {$port_y + $port_height + $band + $bank_height + $north_logic}]
set die_height [expr {$row_height * ceil(max($stack, $die_width / 1.5) / $row_height)}]
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um"

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place partitions 0 to 3 west to east
set port_x0 [expr {$site_width * round(($die_width - $row_width) / 2 / $site_width)}]
set offsets [list 0 $channel_pitch [expr {$channel_pitch + $keepout_pitch}] [expr {2 * $channel_pitch + $keepout_pitch}]]
set port_x {}
foreach name $ports offset $offsets {
    set x [expr {$port_x0 + $offset}]
    lappend port_x $x
    place_macro -macro_name $name -location [list $x $port_y] -orientation R0
}

# Block every layer over the sensor keep-out between partitions 1 and 2
set gap_low [expr {[lindex $port_x 1] + $port_width}]
set gap_high [lindex $port_x 2]
set keepout_x [expr {($gap_low + $gap_high - $keepout_size) / 2}]
set keepout_box [list $keepout_x 0 [expr {$keepout_x + $keepout_size}] $keepout_size]
lassign [lmap value $keepout_box {expr {round($value * $dbu)}}] kx1 ky1 kx2 ky2
odb::dbBlockage_create $block $kx1 $ky1 $kx2 $ky2
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $kx1 $ky1 $kx2 $ky2
}
puts "floorplan: keep-out [format {%.3f %.3f %.3f %.3f} {*}$keepout_box]"

# Leave the gap above the keep-out to free placement, so that standard cells fill it and it is
# no plain channel. A fence of the tag state there put the grant-to-ready paths 900 ps over the
# period, and fences of the staging FIFOs in the band stopped global placement (GPL-0307).

# Place the banks in facing pairs across the middle, pins toward each pair's channel
# A line's low half is read from an even bank and its high half from an odd one, so the even banks face
# each other in the west half (0 with 2, 4 with 6) and the odd banks in the east half (1 with 3, 5 with 7).
# Each bit of the completion register then reads four banks of one half, and no read data crosses the
# middle of the die: with the tag groups' pairs side by side (S14), 1,024 read wires crossed it, and the
# global route overflowed over the inner banks.
# The banks stand upside down (R180 and MX), so that their read pins, which lie in the lower 37 um of
# the macro, face the completion register in the north and their write and address pins face the band.
set bank_y [expr {$port_y + $port_height + $band}]
set pair_pitch [expr {($die_width - 2 * $margin) / 4.0}]
set pair_channel 18.0
set bank_slots {0 {0 0} 2 {0 1} 4 {1 0} 6 {1 1} 1 {2 0} 3 {2 1} 5 {3 0} 7 {3 1}}
foreach name $banks {
    regexp {g_bank\\?\[([0-9]+)\\?\]} $name -> index
    lassign [dict get $bank_slots $index] pair side
    set pair_x [expr {$margin + $pair * $pair_pitch + ($pair_pitch - 2 * $bank_width - $pair_channel) / 2}]
    if {$side == 0} {
        place_macro -macro_name $name -location [list $pair_x $bank_y] -orientation R180
    } else {
        place_macro -macro_name $name -location [list [expr {$pair_x + $bank_width + $pair_channel}] $bank_y] -orientation MX
    }
}

# Keep standard cells out of the bank row, channels included
# A cell in the row sits at the height of the bank pins that it joins, and its nets to the other pairs
# then cross the banks on M6 alone: in S10, 2,223 of the 3,149 nets across the die's middle had every pin
# in the row. Out of the row, the write muxes sit in the band and the read muxes in the north.
set row_low [expr {round($bank_y * $dbu)}]
set row_high [expr {round(($bank_y + $bank_height) * $dbu)}]
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $row_low && [$box yMin] < $row_high} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "floorplan: bank row [format {%.3f %.3f} $bank_y [expr {$bank_y + $bank_height}]] kept free of cells, $removed rows removed"

# Pins by interface and edge
set_io_pin_constraint -pin_names [get_ports {ha_*}] -region top:*
set_io_pin_constraint -pin_names [get_ports {clk rst_n scan_en test_mode}] -region top:*
set_io_pin_constraint -pin_names [get_ports {ring_clk ring_rst_n scan_in* scan_out*}] -region left:*
set_io_pin_constraint -pin_names [get_ports {ring_in_*}] -region left:*
set_io_pin_constraint -pin_names [get_ports {ring_out_*}] -region right:*
foreach port_index {0 1 2 3} x [lmap x $port_x {expr {$x}}] {
    set low [format %.3f [expr {$x + 1.0}]]
    set high [format %.3f [expr {$x + $port_width - 1.0}]]
    set_io_pin_constraint -pin_names [get_ports ll${port_index}_*] -region bottom:$low-$high
}

# Bring clk in at the middle of the north edge, its pin shape inside the die
place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2}] [expr {$die_height - 0.2}]] -pin_size {0.024 0.4}

# Spread the completion data pins over the half of the die that holds their banks, in bit order
# Each bit's read mux lies between the channels of the two pairs that it reads, and its register under
# its pin there adds no wire across the die. The 18 pins above the line go between the halves.
set pair_centers {}
foreach pair {0 1 2 3} {
    lappend pair_centers [expr {$margin + ($pair + 0.5) * $pair_pitch}]
}
set cpl_ranges [list {0 255} [lrange $pair_centers 0 1] {256 511} [lrange $pair_centers 2 3] \
    {512 529} [lrange $pair_centers 1 2]]
set m5_pitch 0.048
set m5_offset 0.012
foreach {bits span} $cpl_ranges {
    lassign $bits first last
    lassign $span low high
    set step [expr {($high - $low) / ($last - $first + 1)}]
    for {set bit $first} {$bit <= $last} {incr bit} {
        set x [expr {$low + ($bit - $first + 0.5) * $step}]
        set x [expr {$m5_offset + $m5_pitch * round(($x - $m5_offset) / $m5_pitch)}]
        place_pin -pin_name ha_cpl_data\[$bit\] -layer M5 -location [list $x [expr {$die_height - 0.2}]] -pin_size {0.024 0.4}
    }
}
puts "floorplan: completion data pins 0-255 over the west pairs, 256-511 over the east pairs"
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks \
    -exclude bottom:[format %.3f [expr {$keepout_x - 1}]]-[format %.3f [expr {$keepout_x + $keepout_size + 1}]]

# Cut the rows from the die's south edge up to a height, between two x positions
proc cut_rows {x1 x2 y2} {
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} {
            continue
        }
        set site [$row getSite]
        set site_step [$row getSpacing]
        set name [$row getName]
        set orient [$row getOrient]
        set y [$box yMin]
        odb::dbRow_destroy $row
        set left_sites [expr {($x1 - [$box xMin]) / $site_step}]
        if {$left_sites > 0} {
            odb::dbRow_create $block ${name}_west $site [$box xMin] $y $orient HORIZONTAL $left_sites $site_step
        }
        set east_x [expr {[$box xMin] + $site_step * int(ceil(double($x2 - [$box xMin]) / $site_step))}]
        set right_sites [expr {([$box xMax] - $east_x) / $site_step}]
        if {$right_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $right_sites $site_step
        }
    }
}

# Cut the rows at the keep-out, so that no tap or endcap lands inside it
cut_rows $kx1 $kx2 $ky2

# Keep standard cells out of the channels between partitions 0 and 1 and partitions 2 and 3
# A net between a cell in a channel and one on the far side of the partition must go around it, since
# the partition blocks M1 to M6: in S20, eleven steering FIFO nets from the gap to the channel east of
# partition 2 ran 76 um across the partition, where no horizontal track is free.
set channel_top [expr {round(($port_y + $port_height) * $dbu)}]
foreach index {0 2} {
    cut_rows [expr {round(([lindex $port_x $index] + $port_width) * $dbu)}] \
        [expr {round([lindex $port_x [expr {$index + 1}]] * $dbu)}] $channel_top
}
puts "floorplan: rows cut in the channels between partitions 0 and 1 and partitions 2 and 3"

# Insert taps every 25 um, closer than the 30 um rule
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 1.08 -halo_width_y 1.08

write_db $out_dir/floorplan.odb
