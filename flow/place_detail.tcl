# Repair and detailed placement

set input_db $::env(OUT_DIR)/global.odb
source $::env(FLOW_DIR)/setup.tcl
source $platform_dir/setRC.tcl
set_level_layers
read_sdc $::env(SDC)
set_max_fanout 24 [current_design]

set reports $::env(OUT_DIR)/reports
file mkdir $reports
estimate_parasitics -placement
puts "place_detail: before repair"
report_worst_slack -max
report_tns

# Put new buffers that landed in a fence into its group, since repair adds them to none
proc join_fences {} {
    set block [ord::get_db_block]
    foreach region [$block getRegions] {
        set group [lindex [$region getGroups] 0]
        foreach box [$region getBoundaries] {
            foreach inst [$block getInsts] {
                if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
                    continue
                }
                lassign [$inst getLocation] x y
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                    $group addInst $inst
                }
            }
        }
    }
}

# Buffer the ports, then repair slew, capacitance and fanout
# A level's wrapper may name a stronger buffer for its outputs (output_port_buffer)
if {[info exists output_port_buffer]} {
    buffer_ports -inputs
    buffer_ports -outputs -buffer_cell $output_port_buffer
} else {
    buffer_ports
}
repair_design -slew_margin 20 -cap_margin 20

# Legalize, then repair setup on the legal placement
# Allow 60 um of movement, because repair can drop long-wire buffers over a partition, 35 um from its nearest row.
join_fences
detailed_placement -max_displacement {60 60}
estimate_parasitics -placement
write_db $::env(OUT_DIR)/legal.odb
repair_timing -setup -setup_margin 0 -repair_tns 100
join_fences
detailed_placement -max_displacement {60 60}
optimize_mirroring
check_placement -verbose

# Report timing at SS
estimate_parasitics -placement
report_worst_slack -max > $reports/place_wns.txt
report_tns > $reports/place_tns.txt
report_worst_slack -min > $reports/place_hold.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/place_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

# Count cells, area and SLVT share as the sign-off placement check does
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_count 0
set slvt_count 0
set cell_area 0.0
set used_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set used_area [expr {$used_area + $area}]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
        incr slvt_count
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set area_file [open $reports/place_area.txt w]
puts $area_file "cells $cell_count, cell area [format %.1f $cell_area] um2"
puts $area_file "utilization [format %.1f [expr {100.0 * $used_area / $core_area}]]% of [format %.1f $core_area] um2"
puts $area_file "SLVT [format %.1f [expr {100.0 * $slvt_count / $cell_count}]]% of cells"
close $area_file

foreach file {place_wns place_tns place_hold place_area} {
    puts "place_detail: [string trim [read [set channel [open $reports/$file.txt]]]]"
    close $channel
}

write_db $::env(OUT_DIR)/placed.odb
