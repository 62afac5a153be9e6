# Timing ECO on the routed layout: Vt swaps only
#
# A cell of another Vt has the same outline and pins, so the swap needs no new placement or
# routing, only new filler, extraction and GDS in the finishing stage. The stage extracts the
# routed layout, repairs setup at SS by Vt swaps alone, and stops if it breaks or worsens hold at any corner.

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

# Note hold at each corner before the swaps, since the stage may not make it worse
proc worst_hold {corner} {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
}
set hold_before {}
foreach corner $corners {
    dict set hold_before $corner [worst_hold $corner]
}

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
# A hold miss that the swaps made, or made worse, stops the stage. A miss that was there before them
# is left to sign-off, which reports it (P10: one request input into a queue SRAM's address pin,
# -14.8 ps at FF, that the repairs at the tree and the global route left with RSZ-0064).
foreach corner $corners {
    set hold [worst_hold $corner]
    set before [dict get $hold_before $corner]
    if {$hold < 0.0 && $hold < $before - 0.05} {
        error "eco: hold at $corner is [format %.1f $hold] ps after the swaps, [format %.1f $before] ps before"
    }
    if {$hold < 0.0} {
        puts "eco: hold at $corner misses by [format %.1f $hold] ps, as before the swaps; left to sign-off"
    }
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/eco_setup_paths.txt

# Apply the swaps to the routed database in a session of its own, since extraction drops the router's patches
exec openroad -no_init -exit $::env(FLOW_DIR)/eco_apply.tcl >@ stdout 2>@ stderr
