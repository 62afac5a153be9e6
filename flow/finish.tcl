# Filler, netlists, extraction and final timing

set input_db $::env(OUT_DIR)/routed_eco.odb
source $::env(FLOW_DIR)/corners.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count cells, area and SLVT share before the filler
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

# Fill every gap in the rows, with the filler of each Vt since the placer matches their implants
# ASAP7's technology LEF has no antenna rules, so the flow inserts no diodes.
set fillers {}
foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose

# Connect the supply pins of the filler
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# Write the layout before extraction, which drops the router's patches
write_db $out_dir/final.odb
write_def $out_dir/final.def

# Write the netlist without physical cells, and one with supplies for LVS
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out_dir/final.v
write_verilog -include_pwr_gnd -remove_cells $fillers $out_dir/final_pg.v

# Extract with the platform's rules, which are one set for every corner
set spef $out_dir/final.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
foreach corner $corners {
    read_spef -corner $corner $spef
}

# Time both corners on the extracted parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_parasitic_annotation > $reports/final_annotation.txt
report_corners final
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/final_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt

# Report the tree at both corners
set clock_file [open $reports/final_clock.txt w]
foreach corner $corners {
    puts $clock_file "== $corner"
    puts $clock_file [sta::redirect_string_begin; report_clock_skew -scenes $corner -digits 1; sta::redirect_string_end]
    puts $clock_file [sta::redirect_string_begin; report_clock_latency -scenes $corner -digits 1; sta::redirect_string_end]
}
close $clock_file
set worst_slew 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
}
puts "finish: worst clock pin slew [format %.1f $worst_slew] ps at $worst_pin, over both corners"

# Write cells and area
set area_file [open $reports/final_area.txt w]
puts $area_file "cells $cell_count, cell area [format %.1f $cell_area] um2"
puts $area_file "utilization [format %.1f [expr {100.0 * $used_area / $core_area}]]% of [format %.1f $core_area] um2"
puts $area_file "SLVT [format %.1f [expr {100.0 * $slvt_count / $cell_count}]]% of cells"
close $area_file
foreach line [split [string trim [read [set channel [open $reports/final_area.txt]]]] "\n"] {
    puts "finish: $line"
}
close $channel
