# Hold ECO on the routed layout: delay buffers in front of the pins that eco.tcl listed
#
# Each pin in eco_hold.txt comes with the delay that it needs at its worst corner, the hold margin
# included. It gets a chain of BUFx2 (regular Vt) in front of it, one for each 10 ps, since each adds
# 11 to 35 ps at FF on the partition's hold paths. Every other cell is locked while the new ones are
# legalized, the changed nets lose their wires, and the router routes them again on the layout as it
# stands. The finishing stage extracts the result and reports its timing.

set input_db $::env(OUT_DIR)/routed_eco.odb
source $::env(FLOW_DIR)/corners.tcl
set block [ord::get_db_block]
set buffer_cell BUFx2_ASAP7_75t_R
set delay_step 10.0

set requests {}
set file [open $out_dir/eco_hold.txt]
while {[gets $file line] >= 0} {
    if {[llength $line] != 2} {
        error "eco_hold: unreadable line in eco_hold.txt: $line"
    }
    lappend requests $line
}
close $file
if {[llength $requests] == 0} {
    error "eco_hold: eco_hold.txt lists no pin"
}

# Lock every placed cell, so that legalization moves only the new buffers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# Note every cell before the insertion, since insert_buffer may extend the names that it is given
set old_cells {}
foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] 1
}

global_route -start_incremental
set count 0
set expected 0
foreach request $requests {
    lassign $request name needed
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        error "eco_hold: no pin $name"
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [$box xMin]
        set y [$box yMin]
    }
    set location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
    set buffers [expr {int(ceil($needed / $delay_step))}]
    for {set index 0} {$index < $buffers} {incr index} {
        set buffer_name eco_hold_${count}_$index
        insert_buffer -buffer_cell $buffer_cell -load_pins $pin -location $location \
            -buffer_name $buffer_name -net_name eco_hold_net_${count}_$index
    }
    incr expected $buffers
    puts "eco_hold: $buffers x $buffer_cell in front of $name for [format %.1f $needed] ps"
    incr count
}

# Legalize the new buffers next to their pins, then free the other cells again
detailed_placement -max_displacement {20 20}
check_placement -verbose
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Route the changed nets again: every net on a new buffer's pins
set changed_nets {}
set new_buffers 0
foreach inst [$block getInsts] {
    if {[dict exists $old_cells [$inst getName]]} {
        continue
    }
    incr new_buffers
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed_nets [$net getName] $net
        }
    }
}
dict for {name net} $changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
if {$new_buffers != $expected} {
    error "eco_hold: $new_buffers new cells, $expected buffers inserted"
}
puts "eco_hold: $new_buffers new buffers, [dict size $changed_nets] nets to route again"
global_route -end_incremental
set drc_file $reports/eco_hold_drc.rpt
detailed_route -output_drc $drc_file -drc_report_iter_step 10 -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "eco_hold: $violations violations left by the router"
if {$violations > 0} {
    write_db $out_dir/routed_eco_violations.odb
    error "eco_hold: $violations violations, markers in $drc_file"
}
write_db $out_dir/routed_eco.odb
