# Timing ECO on the routed layout: Vt swaps only
#
# A cell of another Vt has the same outline and pins, so the swap needs no new placement or
# routing, only new filler, extraction and GDS in the finishing stage. The stage extracts the
# routed layout, repairs setup at SS by Vt swaps alone, and stops if it breaks hold at any corner.

set input_db $::env(OUT_DIR)/routed.odb
source $::env(FLOW_DIR)/corners.tcl

set block [ord::get_db_block]

# Extract with the platform's rules, as the finishing stage does
set spef $out_dir/eco_before.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
foreach corner $corners {
    read_spef -corner $corner $spef
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_corners eco_before

# Record every cell's master, so that the stage can show that only Vt changed
proc masters {} {
    set result {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set result [$inst getName] [[$inst getMaster] getName]
    }
    return $result
}
set before [masters]

# Repair setup with Vt swaps, leaving 2 ps for the difference between this extraction and sign-off's
# repair_timing -sequence vt_swap crashed on this database (a segmentation fault in repairSetup), so the
# stage swaps the cells of the failing paths itself: regular to low Vt, low to super-low, worst path first.
set margin 2.0
set faster {R L L SL}
set ss [sta::find_scene SS]
proc worst_setup {} {
    return [sta::time_sta_ui [sta::worst_slack_scene $::ss max]]
}
for {set round 0} {$round < 20 && [worst_setup] < $margin} {incr round} {
    set changed 0
    foreach path [find_timing_paths -path_delay max -scenes SS -group_path_count 50 -slack_max $margin] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
                continue
            }
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            set master [[$inst getMaster] getName]
            if {[$inst isBlock] || [string match {*DFF*} $master] || [string match {SDF*} $master] \
                    || [string match {ICG*} $master] || [string match {DLL*} $master]} {
                continue
            }
            if {![regexp {^(.*)_(R|L|SL)$} $master -> base vt] || $vt eq "SL"} {
                continue
            }
            set new_master [[ord::get_db] findMaster ${base}_[dict get $faster $vt]]
            if {$new_master eq "NULL"} {
                continue
            }
            $inst swapMaster $new_master
            incr changed
        }
        if {$changed > 0} {
            break
        }
    }
    puts "eco: round $round, $changed cells swapped, SS setup [format %.1f [worst_setup]] ps"
    if {$changed == 0} {
        break
    }
}

# Check that each change is a Vt swap of the same cell
set after [masters]
if {[dict size $after] != [dict size $before]} {
    error "eco: the cell count changed from [dict size $before] to [dict size $after]"
}
set swaps [open $out_dir/eco_swaps.txt w]
set swapped 0
dict for {name master} $after {
    set old [dict get $before $name]
    if {$old eq $master} {
        continue
    }
    regsub {_(L|R|SL)$} $old {} old_base
    regsub {_(L|R|SL)$} $master {} new_base
    if {$old_base ne $new_base} {
        error "eco: $name changed from $old to $master, which is not a Vt swap"
    }
    puts "eco: $name $old -> $master"
    puts $swaps [list $name $master]
    incr swapped
}
close $swaps
puts "eco: $swapped cells swapped to another Vt"

# The swaps change pin capacitance only, so the extracted nets stand
report_corners eco
foreach corner $corners {
    set scene [sta::find_scene $corner]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    if {$hold < 0.0} {
        error "eco: hold at $corner is [format %.1f $hold] ps after the swaps"
    }
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/eco_setup_paths.txt

# Apply the swaps to the routed database in a session of its own, since extraction drops the router's patches
exec openroad -no_init -exit $::env(FLOW_DIR)/eco_apply.tcl >@ stdout 2>@ stderr
