# Top-level repair ECO on the routed layout (make TOP_ECO=repair)
#
# The global route's repair works on the router's estimate, and the detailed route changes it: on S42
# the extracted layout reads setup -12.1 ps at SS at 3 endpoints, hold -31.4 ps at SS and -24.4 ps at FF
# at the home agent's request data inputs and the link layers' credit inputs into the partitions, and 44
# slew misses on nets that the global route's repair buffered. This stage repairs slew, capacitance,
# setup and hold on the extracted layout, legalizes only the new and resized cells, takes the wires off
# the nets whose pins these edits changed and off the nets of the router's own violations, and routes
# those nets globally again within an incremental global route, so that every other net keeps its
# guides and wires. eco_route.tcl routes the layout in detail, in a stage of its own.

# Pass 1 repairs the detailed route (routed.odb). With ECO_PASSES=2, it writes routed_eco1.odb, and pass
# 2 (ECO_PASS=2) repairs what the route of pass 1 left, under the prefix eco2 for its files; the last pass
# writes routed_eco.odb, which the finishing stage reads
set eco_pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
set eco_passes [expr {[info exists ::env(ECO_PASSES)] ? $::env(ECO_PASSES) : 1}]
set eco_tag [expr {$eco_pass == 1 ? "eco" : "eco$eco_pass"}]
set eco_input [expr {$eco_pass == 1 ? "routed.odb" : "routed_eco[expr {$eco_pass - 1}].odb"}]
set eco_output [expr {$eco_pass == $eco_passes ? "routed_eco.odb" : "routed_eco$eco_pass.odb"}]
set eco_input_tag [expr {$eco_pass == 2 ? "eco" : "eco[expr {$eco_pass - 1}]"}]
set input_db $::env(OUT_DIR)/$eco_input
source $::env(FLOW_DIR)/corners.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc stamp {text} {
    puts "eco: [clock format [clock seconds] -format %H:%M:%S] $text"
}

# Extract the layout as it was routed, in a session of its own (see eco_extract.tcl)
stamp "extraction"
exec openroad -no_init -exit $::env(FLOW_DIR)/kamenz_sched/eco_extract.tcl >@ stdout 2>@ stderr
set spef $out_dir/${eco_tag}_before.spef

# Nets that the repair changes have no extracted parasitics. They get the placement estimate, with the
# platform's signal wire resistance and capacitance raised by the factor that brings the estimate of
# S28's routed layout nearest to its extraction (see runs/).
set wire_factor 1.5
set_wire_rc -signal -resistance [expr {3.23151e-02 * $wire_factor}] -capacitance [expr {1.73323e-01 * $wire_factor}]
estimate_parasitics -placement
foreach corner $corners {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
# Judge hold through the partitions on early arcs below the views'. write_timing_model writes one table
# for each arc, from the partition's latest path through it, and leaves the derates out: P14's views,
# written with the partition's derates set and without them, agree to 0.001 ps. The top's early derate
# then scales a late delay. At FF, port 2's cpl_data[253] comes out 298.1 ps after the partition's clock
# pin on its earliest path without derate (P14), where the view gives 310.8 ps at the top's load, and
# flat timing of S53 and P13 read 269.7 ps with the derate and missed hold by 10.3 ps at 137 endpoints
# (the staging registers behind cpl_data) that the top read with over 20 ps to spare. At 0.87 of the
# views (269.7 / 310.8) the third pass (S53c) read hold +2.5 ps at FF, and flat timing still missed by
# 0.6 ps at port 2's cpl_data[26]: the ratio differs by arc, so the ECO takes 0.85. Late arcs keep the
# SDC's derate, as sign-off reads them.
set_timing_derate -early 0.85 -cell_delay [get_lib_cells */kamenz_port]
set_max_fanout 24 [current_design]
report_corners eco_before
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_before_electrical.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/eco_before_hold_paths.txt

# Record each cell's master and place, to find what the repair adds, resizes or moves, and each net's
# pins, to find the nets whose pins the repair changes (pin swaps keep the cell and its place)
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}
set pins_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

# Open an incremental global route on the routed layout's guides, so that only changed nets are routed again
stamp "incremental global route opened"
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
foreach layer {M4 M5 M6 M7} {
    set_global_routing_layer_adjustment $layer 0.25
}
global_route -start_incremental

# Find the registers on the interface's port paths: those that capture from an input or launch to an output
# The scan enable, test and reset ports are left out, since they reach every register. The scan chains'
# inputs and outputs are in: sign-off's port skew counts the register that scan_in[0] reaches
# (g_steer[2].u_fifo.entries[2][50]_reg, 133.9 ps after the mean at SS on S53), whose data comes from a
# partition and which no other port reaches.
proc port_registers {} {
    set found {}
    # Read each search's paths before the next search, which frees them
    foreach {side direction pattern end} {-from input {ha_* ll* ring_in_* scan_in*} endpoint -to output {ha_* ll* ring_out_* scan_out*} startpoint} {
        set ports [get_ports -filter "direction == $direction" $pattern]
        foreach path [find_timing_paths $side $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
            set pin [get_property $path $end]
            if {[get_ports -quiet [get_full_name $pin]] ne ""} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            if {[string match {[SD][DF]F*} [get_property $cell ref_name]]} {
                dict set found [get_full_name $cell]/CLK 1
            }
        }
    }
    return [dict keys $found]
}

# Report the port registers' clock arrival against the mean of every register of clk, by corner
proc port_clock_offsets {registers} {
    set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
    set offsets {}
    foreach corner $::corners {
        set times [lmap {pin corners} $latencies {dict get $corners $corner}]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set early 0.0
        set late 0.0
        dict for {pin corners} $latencies {
            set name [get_full_name $pin]
            if {$name ni $registers} {
                continue
            }
            set offset [expr {([dict get $corners $corner] - $mean) * 1e12}]
            dict set offsets $name $corner $offset
            set early [expr {min($early, $offset)}]
            set late [expr {max($late, $offset)}]
        }
        puts [format "eco: %s mean clk arrival %.1f ps, port registers from %.1f to %+.1f ps of it" \
            $corner [expr {$mean * 1e12}] $early $late]
    }
    return $offsets
}

# Delay the clock of port registers that come early against the mean
# Sign-off holds every register on a port path within 5% of the period (58.8 ps) of the mean clock
# arrival of all registers at every corner. On S42, 8 of 646 completion output registers
# (ha_cpl_data[276] and its neighbours) came 64.1 ps before the mean at SS, on short leaf nets near the
# north taps, while the latest port register came 17 ps after it. A BUFx2 in front of each group of
# such registers on one leaf net delays them by about 25 ps at SS, and hold is repaired after it.
set port_clock_pins [port_registers]
puts "eco: [llength $port_clock_pins] registers on port paths"
set offsets [port_clock_offsets $port_clock_pins]
# One BUFx2 is too little for the earliest: on S53 port registers came up to 104.5 ps early at SS and
# 74.4 ps at FF, and one buffer a group left them 81.9 ps early at SS and 63.1 ps at FF, since a BUFx2
# adds about 23 ps at SS and 11 ps at FF. The offsets are therefore read again after each round, and a
# register still over 40 ps early at SS or FF gets one more buffer in front of it, in series with the
# last, for up to five rounds.
set balanced 0
set delayed {}
for {set round 0} {$round < 5} {incr round} {
    set early_groups {}
    dict for {name by_corner} $offsets {
        if {min([dict get $by_corner SS], [dict get $by_corner FF]) < -40.0} {
            set pin [get_pins $name]
            dict lappend early_groups [get_full_name [get_nets -of_objects $pin]] $pin
            dict set delayed $name 1
        }
    }
    if {[dict size $early_groups] == 0} {
        break
    }
    dict for {net pins} $early_groups {
        set xs {}
        set ys {}
        foreach pin $pins {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            lappend xs [expr {$x / double($dbu)}]
            lappend ys [expr {$y / double($dbu)}]
        }
        set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pins -location $location \
            -buffer_name port_clock_delay_$balanced -net_name port_clock_delay_net_$balanced
        [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
        incr balanced
    }
    puts "eco: round $round: [llength [concat {*}[dict values $early_groups]]] early port registers behind [dict size $early_groups] clock buffers"
    set offsets [port_clock_offsets $port_clock_pins]
}
puts "eco: [dict size $delayed] early port registers behind $balanced clock buffers"

# Hang port registers that come late on the nearest leaf clock net that comes near the mean
# S51's ECO moved only early registers, and sign-off then read g_steer[2].u_fifo.entries[2][50]_reg
# 119.8 ps after the mean at SS, against 58.8 ps. A port register over 40 ps late at SS or FF takes the
# clock of the nearest leaf net, within 25 um of its pin, whose registers come within 20 ps of the mean
# at both corners. Its old and new nets are routed again, and hold is repaired after it.
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set means {}
foreach corner $corners {
    set times [lmap {pin by_corner} $latencies {dict get $by_corner $corner}]
    dict set means $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
set leaf_offsets {}
dict for {pin by_corner} $latencies {
    set iterm [sta::sta_to_db_pin $pin]
    if {![string match {[SD][DF]F*} [[[$iterm getInst] getMaster] getName]]} {
        continue
    }
    set net [$iterm getNet]
    foreach corner $corners {
        dict lappend leaf_offsets [$net getName] $corner \
            [expr {([dict get $by_corner $corner] - [dict get $means $corner]) * 1e12}]
    }
}
# Find the clock gate above a leaf net, or the root, through buffers and inverters, with the number of
# inversions, so that a register keeps its gating and its edge when it changes leaf
proc gate_above {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list root $inversions]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match {BUF*} $master] && ![string match {INV*} $master]} {
            return [list [$inst getName] $inversions]
        }
        if {[string match {INV*} $master]} {
            incr inversions
        }
        set input [lindex [lmap iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {set iterm} else continue
        }] 0]
        if {$input eq ""} {
            return [list [$inst getName] $inversions]
        }
        set net [$input getNet]
    }
    return [list unknown $inversions]
}

set leaf_drivers {}
dict for {name by_corner} $leaf_offsets {
    set near 1
    foreach corner $corners {
        set values [lmap {key value} $by_corner {if {$key eq $corner} {set value} else continue}]
        if {abs([tcl::mathop::+ {*}$values] / [llength $values]) > 20.0} {
            set near 0
        }
    }
    set driver [[$block findNet $name] getFirstOutput]
    if {$near && $driver ne "NULL"} {
        lassign [$driver getAvgXY] found x y
        dict set leaf_drivers $name [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}
set moved 0
dict for {name by_corner} $offsets {
    if {max([dict get $by_corner SS], [dict get $by_corner FF]) <= 40.0} {
        continue
    }
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    lassign [$iterm getAvgXY] found x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set best ""
    set best_distance 25.0
    set gate [gate_above [$iterm getNet]]
    dict for {net place} $leaf_drivers {
        if {[gate_above [$block findNet $net]] ne $gate} {
            continue
        }
        set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set relocated ""
    if {$best eq ""} {
        # No such net nearby: take the nearest one under a copy of the same gate, and move the register
        # among that net's registers. On S53c, scan_in[0]'s register g_steer[2].u_fifo.entries[2][50]_reg
        # stood at the die's south edge (y = 2.0 um), pulled there by its scan input, on the gate copy
        # of the FIFO's entry 2 that serves that corner, 135.5 ps after the mean at SS, and no net near
        # the mean came within 25 um. The copies of a gate (cts.tcl, named _copyN) share its clock and
        # enables, so a register keeps its gating on any of them. The detailed placement below
        # legalizes the register at its new place, and its nets are routed again.
        lassign $gate gate_name gate_inversions
        regsub {_copy[0-9]+$} $gate_name {} gate_base
        set best_distance ""
        dict for {net place} $leaf_drivers {
            lassign [gate_above [$block findNet $net]] other_name other_inversions
            regsub {_copy[0-9]+$} $other_name {} other_base
            if {$other_base ne $gate_base || $other_inversions != $gate_inversions || $gate_base in {root unknown}} {
                continue
            }
            set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            puts "eco: no leaf clock net near the mean under a copy of the gate of late port register $name"
            continue
        }
        # The centre of the new net's registers
        set xs {}
        set ys {}
        foreach load [[$block findNet $best] getITerms] {
            if {[$load isInputSignal] || [$load getIoType] eq "INPUT"} {
                lassign [$load getAvgXY] found load_x load_y
                lappend xs $load_x
                lappend ys $load_y
            }
        }
        set inst [$iterm getInst]
        set new_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set new_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setLocation $new_x $new_y
        $inst setPlacementStatus PLACED
        set relocated [format ", the register moved to (%.1f, %.1f) um" [expr {$new_x / double($dbu)}] [expr {$new_y / double($dbu)}]]
    }
    set old [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [$block findNet $best]
    puts [format "eco: late port register %s (%+.1f ps at SS, %+.1f ps at FF) moved from %s to %s, %.1f um away%s" \
        $name [dict get $by_corner SS] [dict get $by_corner FF] $old $best $best_distance $relocated]
    incr moved
}
puts "eco: $moved late port registers moved to another leaf clock net"
port_clock_offsets $port_clock_pins

# Split clock nets whose loads miss the slew limit: a buffer at the centre of the missing loads
# repair_design leaves clock nets alone. S53's second pass ended with 7 leaf buffer inputs on the band's
# east tap over the limit of 320 ps (clkbuf_leaf_28_clktap_band_2_net/A 338.1 ps at FF), all on the net
# of clkbuf_2_3__f_clktap_band_2_net (BUFx24 at x = 233.7 um), whose loads reach x = 307.6 um. A BUFx12
# near those loads drives them over a short wire; the hold and setup repairs below take up the delay
# that it adds to their registers.
proc slew_violations {file} {
    report_check_types -max_slew -violators > $file
    set found {}
    set report [open $file]
    while {[gets $report line] >= 0} {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin slack]} {
            dict set found $pin $slack
        }
    }
    close $report
    return $found
}
set clock_slew_file $reports/${eco_tag}_clock_slew.txt
set clock_groups {}
dict for {name slack} [slew_violations $clock_slew_file] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        dict lappend clock_groups [$net getName] $pin
    }
}
set clock_splits 0
dict for {net pins} $clock_groups {
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        lappend xs [expr {$x / double($dbu)}]
        lappend ys [expr {$y / double($dbu)}]
    }
    set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins -location $location \
        -buffer_name ${eco_tag}_clock_slew_$clock_splits -net_name ${eco_tag}_clock_slew_net_$clock_splits
    [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
    puts [format "eco: %d clock loads of %s over the slew limit behind a BUFx12 at (%.1f, %.1f) um" \
        [llength $pins] $net {*}$location]
    incr clock_splits
}
set left [dict size [slew_violations $clock_slew_file]]
puts "eco: $clock_splits clock nets split for slew, $left pins over the slew limit after"
port_clock_offsets $port_clock_pins

# Repair slew and capacitance, then setup at SS, then hold at both corners while keeping setup slack
# The misses are few on S42 (3 setup endpoints, under 310 hold endpoints), so the repairs run unbounded
# in endpoints but with a bound on iterations and on hold buffers. A hold margin of 10 ps left +5.3 ps at
# FF after routing (S44); 15 ps took 5,290 hold buffers instead of 1,088, and their route stopped with
# DRT-1231 at a register pin that the new cells had left without access (S45).
stamp "repair_design"
repair_design -slew_margin 10 -cap_margin 10
report_corners eco_design
report_check_types -max_slew -max_capacitance -violators > $reports/eco_design_electrical.txt

# Repair the nets that still miss with a wire estimate as heavy as their extraction
# The resizer finds the misses on the extracted parasitics, but plans its buffers on the estimate. On
# S42, with the fitted estimate, it left 36 slew misses at SS and FF (up to 569 ps at wire32643/A): nets of
# 50 to 100 um along the banks' lower edge, such as net25307 (56 um between its pins, 7.4 kohm and
# 66 fF extracted), which read 2.5 to 4.5 times the fitted estimate's resistance and capacitance. A
# second pass plans with five times the platform's wire RC. The misses are found on the extraction, so
# only they are repaired, and the wire length limit is set high, so that the heavier estimate does not
# mark every long net as a miss.
set heavy_factor 5.0
set_wire_rc -signal -resistance [expr {3.23151e-02 * $heavy_factor}] -capacitance [expr {1.73323e-01 * $heavy_factor}]
stamp "repair_design with the heavy estimate"
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 2000
set_wire_rc -signal -resistance [expr {3.23151e-02 * $wire_factor}] -capacitance [expr {1.73323e-01 * $wire_factor}]
report_corners eco_design_heavy
report_check_types -max_slew -max_capacitance -violators > $reports/eco_design_heavy_electrical.txt
stamp "repair_timing -setup"
# Without buffer removal: on the release's routed layout the setup repair stopped with GRT-0703 (no
# segment of the routing reaches the pin position) after 107 iterations, with no buffer removed, while
# the same repair with -skip_buffer_removal ran to its end on the same database (runs/ "Release 1.0
# run", probes A and B). Which move the router failed on is not traced: the repair had removed no
# buffer when it stopped, so the buffer removals that it tried and took back are the suspects.
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_iterations 300 -skip_buffer_removal
report_corners eco_setup
# Delay the clock of a bank whose write pins still miss setup, where its read outputs have the slack
# (eco_skew.tcl); the hold repair below takes back what the bank's inputs lose in hold
source $::env(FLOW_DIR)/kamenz_sched/eco_skew.tcl
stamp "useful skew at the banks"
bank_useful_skew 10.0 6
report_corners eco_skew
# Repair setup again: the first pass stops on the bank that the skew then mends, and leaves the paths
# next to it under the margin (release: +0.1 ps at SS after the skew, -1.8 ps at bank 2 once routed)
stamp "repair_timing -setup after the skew"
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_iterations 300 -skip_buffer_removal
report_corners eco_setup_skew
# Mend the hold endpoints that the repair leaves (RSZ-0064) with buffers in front of the endpoint's own pin
# On S53 the repair left u_cpl_buffer.g_group[1].u_state.written_low[4]_reg/D at -14.9 ps at FF. Each
# endpoint under the margin at any corner gets one BUFx2 at a time on its own pin, which delays only that
# branch, until its hold slack reaches the margin. A BUFx2 adds up to about 25 ps at SS, so no buffer goes
# in where setup has under 30 ps, and four buffers are the most. What is left is reported, and the
# route's extraction judges it.
set mend_calls 0
proc eco_mend_hold {margin} {
    incr ::mend_calls
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set endpoints {}
    foreach corner $::corners {
        foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 200 \
                -endpoint_path_count 1 -slack_max $margin] {
            dict set endpoints [get_full_name [get_property $path endpoint]] 1
        }
    }
    set mended 0
    set left 0
    foreach name [dict keys $endpoints] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            puts "eco_mend_hold: hold endpoint $name is no cell pin, left as it is"
            incr left
            continue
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
                    if {$path ne ""} {
                        set $kind [expr {min([set $kind], [get_property $path slack])}]
                    }
                }
            }
            puts [format "eco_mend_hold: %s, hold %.1f ps, setup %.1f ps after %d buffers" $name $hold $setup $index]
            if {$hold >= $margin} {
                incr mended
                break
            }
            if {$setup < 30.0 || $index == 4} {
                puts "eco_mend_hold: $name left at $hold ps of hold"
                incr left
                break
            }
            set tag ${::eco_tag}_hold_mend_${::mend_calls}_${mended}_${left}_$index
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -location $location \
                -buffer_name $tag -net_name ${tag}_net
        }
    }
    puts "eco_mend_hold: [dict size $endpoints] endpoints under $margin ps, $mended mended, $left left"
}
# Mend the hold endpoints under the margin on the extraction before the repair, too
# On S53's second pass the repair read bank 3's addr_in[1] at -7.5 ps of hold at FF, inserted 9 hold
# buffers elsewhere and then read it at +10.0 ps, and the route's extraction read it at -7.7 ps again,
# with no buffer on that net. The cause is not traced; one that fits is a change that the repair makes
# and takes back, which leaves the net with the placement estimate in place of its extraction. Endpoints
# that miss on the extraction therefore get their buffers first, while their nets still read as extracted.
stamp "hold endpoints mended before the repair"
eco_mend_hold 10.0
report_corners eco_hold_premend
# Repair hold with the kit's hold buffers too (HB1xp67 to HB4xp67), which setup.tcl's *xp* pattern bars
# On the partition views whose input checks are raised to the partition's own paths (P11c), S42's
# routed layout misses hold by up to 43.6 ps at FF at the link layers' inputs into the partitions. With
# BUFx2 alone the repair added 2,507 cells, most of them in the 5.4 um strip between the south edge and
# the partitions, and the ECO's route took four of those port nets round detours of 0.8 to 1.4 mm
# (S47: 508 ps of slew at ll3_rsp_data[250], setup -422 ps at SS). An HB4xp67 gives about three times a
# BUFx2's delay in 1.4 times its width.
set hold_buffers [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_buffers
stamp "repair_timing -hold"
repair_timing -hold -hold_margin 10 -setup_margin 5 -max_buffer_percent 2
set_dont_use $hold_buffers
report_corners eco_hold

stamp "hold endpoints mended one by one"
eco_mend_hold 10.0
report_corners eco_hold_mend
stamp "legalization"

# Legalize only new, resized and moved cells: lock every other placed cell around the detailed placement
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
        continue
    }
    if {[dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
join_fences
detailed_placement -max_displacement {60 60}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find the nets to route again: those of added cells, and of cells that moved or changed outline
# A Vt swap keeps the outline and pins, so its nets keep their wires.
set touched {}
set added 0
set resized 0
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] old_master old_location
        regsub {_(L|R|SL)$} $old_master {} old_base
        regsub {_(L|R|SL)$} $master {} new_base
        if {$old_master eq $master && $old_location eq [$inst getLocation]} {
            continue
        }
        if {$old_base eq $new_base && $old_location eq [$inst getLocation]} {
            incr swapped
            continue
        }
        incr resized
    } else {
        incr added
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
set removed 0
dict for {name value} $before {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
stamp "$added cells added, $removed removed, $resized resized or moved, $swapped swapped to another Vt"

# Add the nets whose pins changed: pin swaps, and nets that a removed buffer merged
set rewired 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $touched $name]} {
        continue
    }
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set touched $name 1
        incr rewired
    }
}
stamp "$rewired more nets whose pins changed"

# Add the nets of the router's own violations, except the supplies, and find the markers against a macro
set drc_nets 0
set macro_markers {}
set marker_insts {}
set report [open $reports/[expr {$eco_pass == 1 ? "route_drc.rpt" : "${eco_input_tag}_drc.rpt"}]]
while {[gets $report line] >= 0} {
    if {[regexp {srcs:} $line]} {
        set marker_insts {}
        # The report writes a macro's name as the database holds it, with its brackets escaped
        foreach {match name} [regexp -all -inline {inst:(\S+)} $line] {
            lappend marker_insts $name
        }
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
        foreach name $marker_insts {
            set inst [$block findInst $name]
            if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
                lappend macro_markers [list $name $layer $x1 $y1 $x2 $y2]
            }
        }
    }
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        set name [string map {\\ {}} $name]
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched $name]} {
            dict set touched $name 1
            incr drc_nets
        }
    }
}
close $report

# Keep the routers off the edge of each macro that a marker lies against while the ECO routes
# S42's route and S46's ECO route both left net22305's M3 spacing marker at bank 4's lower edge, 0.7 um
# apart: the net takes the M4 track just under the bank, and the M3 pad of its via up to that track ends
# 16 nm under the bank's obstruction. A keep-out on the marker's layer 1 um to each side of the marker
# moved it 0.4 um past the keep-out's end (S47). The routing obstruction therefore runs along the
# macro's whole edge, 0.05 um deep, on the marker's layer. eco_route.tcl removes these obstructions once
# the route is done, from the list written here.
set keepout_file $reports/${eco_tag}_keepouts.tsv
set keepouts [open $keepout_file w]
puts $keepouts "# Generated by flow/kamenz_sched/eco_repair.tcl: layer and box (um) of each routing keep-out"
set keepout_count 0
foreach marker $macro_markers {
    lassign $marker name layer_name x1 y1 x2 y2
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set box [[$block findInst $name] getBBox]
    set edges [dict create \
        bottom [expr {abs($y2 - [$box yMin] / double($dbu))}] \
        top [expr {abs($y1 - [$box yMax] / double($dbu))}] \
        left [expr {abs($x2 - [$box xMin] / double($dbu))}] \
        right [expr {abs($x1 - [$box xMax] / double($dbu))}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $edges] 0]
    if {[dict get $edges $edge] > 0.05 || $layer eq "NULL"} {
        continue
    }
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}] \
        left_x bottom_y right_x top_y
    switch $edge {
        bottom {set keep [list $left_x [expr {$bottom_y - 0.05}] $right_x $bottom_y]}
        top {set keep [list $left_x $top_y $right_x [expr {$top_y + 0.05}]]}
        left {set keep [list [expr {$left_x - 0.05}] $bottom_y $left_x $top_y]}
        right {set keep [list $right_x $bottom_y [expr {$right_x + 0.05}] $top_y]}
    }
    set dbu_box [lmap value $keep {expr {round($value * $dbu)}}]
    odb::dbObstruction_create $block $layer {*}$dbu_box
    puts $keepouts "$layer_name\t[join $dbu_box \t]"
    puts "eco: keep-out on $layer_name at the $edge edge of $name: $keep um"
    incr keepout_count
}
close $keepouts
stamp "$keepout_count routing keep-outs at markers against a macro's edge"

# Take the wires off those nets, so that the routers route them again
set destroyed 0
dict for {name value} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
stamp "[dict size $touched] nets to route again ($drc_nets from the router's violations), $destroyed wires taken off"

# Close the incremental global route, which routes the changed nets on the kept guides of the others
stamp "global routing of the changed nets"
set congestion_file $reports/eco_congestion.rpt
file delete -force $congestion_file
global_route -end_incremental -allow_congestion -congestion_report_file $congestion_file
write_db $out_dir/${eco_tag}_grt.odb
stamp "global route written"
