# Top-level clock distribution

set partition_clock_pins {clk ring_clk}
set trunk_cell BUFx16f_ASAP7_75t_L
set tap_cell BUFx12f_ASAP7_75t_L
set delay_cell BUFx4_ASAP7_75t_L
set enable_cell BUFx4_ASAP7_75t_L
set enable_root_cell BUFx8_ASAP7_75t_L
set gate_cell ICGx4_ASAP7_75t_R
set match_cell BUFx3_ASAP7_75t_L
set bank_cell BUFx6f_ASAP7_75t_L
set gate_group_size 12
set gate_group_diameter 30.0
set chain_step_um 60.0
set tolerance_ps 15.0

# Registers that launch into the bank arbiters are clocked level with the gate copies
# On S37's global route their paths into the head gates' enables, the banks' write pins and the groups'
# written state missed setup by 96 to 155 ps, with the launch behind a matching buffer and the gate's
# clock pin ahead of it, while their own inputs had 265 ps of setup slack or more at SS. Left on their
# leaf nets (S40), some lay 50 to 103 um from the leaf buffer and their clock pins saw 204 ps of slew,
# so each group gets a buffer of its own on the input net of the nearest leaf buffer, as the banks do.
set early_registers {*u_stage.used* *u_stage.crowded_reg *u_stage.head_valid_reg *u_stage.head_waited_reg}
set early_cell BUFx6f_ASAP7_75t_L

# Make a buffer at a point in microns, driven by a net, and return its output net
proc add_buffer {cell name input_net x y type} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType $type
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    return $output
}
proc add_clock_buffer {cell name input_net x y} {
    return [add_buffer $cell $name $input_net $x $y CLOCK]
}

# Run a clock from a net to a point along an L, a buffer at most every 60 um and one at the end
# No rows stand in the bank row, so a repeater that would fall there waits at its edge.
proc route_clock {cell name input_net x0 y0 x1 y1} {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil($length / $::chain_step_um)))}]
    set net $input_net
    for {set index 1} {$index <= $count} {incr index} {
        set along [expr {$length * $index / $count}]
        if {$along <= abs($x1 - $x0)} {
            set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $along}]
            set y $y0
        } else {
            set x $x1
            set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - abs($x1 - $x0))}]
        }
        if {$y > $::bank_row_low && $y < $::bank_row_high} {
            set y [expr {$y - $::bank_row_low < $::bank_row_high - $y ? $::bank_row_low - 2.0 : $::bank_row_high + 2.0}]
        }
        set net [add_clock_buffer $cell [expr {$index == $count ? $name : "${name}_repeat$index"}] $net $x $y]
    }
    return $net
}

# Put buffers in front of a pin, each driving the next
proc delay_pin {iterm cell count prefix} {
    lassign [$iterm getAvgXY] found x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    for {set index 0} {$index < $count} {incr index} {
        set net [$iterm getNet]
        $iterm disconnect
        set output [add_clock_buffer $cell ${prefix}_$::clock_delay_count $net [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        incr ::clock_delay_count
        $iterm connect $output
    }
}
set ::clock_delay_count 0

# Split located items {item x y} in two at the median of the longer side, until each group is small and narrow
proc split_by_location {items size diameter} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $size && $width + $height <= $diameter} {
        return [list $items]
    }
    if {[llength $items] < 2} {
        return [list $items]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size $diameter] \
        [split_by_location [lrange $sorted $half end] $size $diameter]]
}

# Centre of located items, in microns
proc centre_of {items} {
    set count [llength $items]
    set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / double($count)}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / double($count)}]
    return [list $x $y]
}

# Input pins of a net with their places in microns
proc located_loads {net} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] ok x y
        lappend found [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    return $found
}

# SS arrival of each register and macro clock pin in ps, by clock
proc sink_arrivals {} {
    estimate_parasitics -placement
    set result {}
    dict for {clock pins} [::clock_arrival::latencies] {
        dict for {pin corners} $pins {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm ne "NULL" && $iterm ne ""} {
                dict set result $clock $iterm [expr {[dict get $corners SS] * 1e12}]
            }
        }
    }
    return $result
}

# Find the tap above a clock net, climbing through buffers and clock gates
proc tap_above {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[dict exists $::clock_taps [$net getName]]} {
            return [$net getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set net [[$inst findITerm $input] getNet]
    }
    return ""
}

# Read the mean of a partition clock pin's min and max clock-tree path, rising, from its SS view
proc partition_tree_delay {pin_name} {
    set view [open $::env(PORT_VIEW_DIR)/kamenz_port_SS.lib]
    set text [read $view]
    close $view
    set found {}
    foreach kind {min max} {
        set pattern "pin\\(\"$pin_name\"\\).*?timing_type : ${kind}_clock_tree_path;.*?cell_rise\\(scalar\\).*?values\\(\"(\[0-9.\]+)\"\\)"
        if {![regexp $pattern $text -> value]} {
            error "cts: no $kind clock-tree path for $pin_name in the partition view"
        }
        lappend found $value
    }
    return [expr {([lindex $found 0] + [lindex $found 1]) / 2.0}]
}

# Drive the gate copies' pin through a tree of buffers, at most six loads a buffer at every level
# A single BUFx8 before 22 group buffers left the map copy gate's enable 355.7 ps over the reset bound
# on the global route's parasitics (R5).
proc buffer_gate_inputs {copies pin_name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set source [[[lindex $copies 0] findITerm $pin_name] getNet]
    set name [[lindex $copies 0] getName]_$pin_name
    set pins {}
    foreach gate $copies {
        lassign [$gate getLocation] x y
        lappend pins [list [$gate findITerm $pin_name] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    set count 0
    for {set level 0} {$level == 0 || [llength $pins] > 1} {incr level} {
        set diameter [expr {$level == 0 ? 60.0 : 1e6}]
        set cell [expr {$level == 0 ? $::enable_cell : $::enable_root_cell}]
        set inputs {}
        foreach group [split_by_location $pins 6 $diameter] {
            lassign [centre_of $group] x y
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${name}_${level}_$count]
            set output [odb::dbNet_create $block ${name}_${level}_${count}_net]
            [$buffer findITerm Y] connect $output
            $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $buffer setPlacementStatus PLACED
            foreach entry $group {
                [lindex $entry 0] disconnect
                [lindex $entry 0] connect $output
            }
            lappend inputs [list [$buffer findITerm A] $x $y]
            incr count
        }
        set pins $inputs
    }
    [lindex $pins 0 0] connect $source
    return $count
}

rename clock_tree_synthesis build_clock_tree
proc clock_tree_synthesis {args} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]

    # Take the partitions' clock pins off their nets
    set partition_pins {}
    set partitions {}
    set banks {}
    foreach inst [$block getInsts] {
        switch [[$inst getMaster] getName] {
            kamenz_port {
                lappend partitions $inst
                foreach pin $::partition_clock_pins {
                    set iterm [$inst findITerm $pin]
                    dict lappend partition_pins $pin $iterm
                    $iterm disconnect
                }
            }
            fakeram7_256x256 {
                lappend banks $inst
            }
        }
    }
    puts "cts: [llength [concat {*}[dict values $partition_pins]]] partition clock pins taken off the tree"

    # Copy each clock gate once for every group of nearby registers
    # A gate that feeds 305 registers over 200 um needs a subtree of its own, which ends up to 244 ps
    # after its neighbours (S28). Copies placed among their registers drive them directly, and the tree
    # takes the copies' clock pins as sinks.
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    set gate_copies 0
    set enable_buffers 0
    set gate_master [[ord::get_db] findMaster $::gate_cell]
    foreach gate $gates {
        set gated_net [[$gate findITerm GCLK] getNet]
        set groups [split_by_location [located_loads $gated_net] $::gate_group_size $::gate_group_diameter]
        set copies [list $gate]
        foreach group [lrange $groups 1 end] {
            set name [$gate getName]_copy[llength $copies]
            set copy [odb::dbInst_create $block $gate_master $name]
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set output [odb::dbNet_create $block [$gated_net getName]_copy[llength $copies]]
            $output setSigType CLOCK
            [$copy findITerm GCLK] connect $output
            foreach entry $group {
                [lindex $entry 0] disconnect
                [lindex $entry 0] connect $output
            }
            lappend copies $copy
        }
        $gate swapMaster $gate_master
        foreach copy $copies group $groups {
            lassign [centre_of $group] x y
            $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $copy setPlacementStatus PLACED
        }
        if {[llength $copies] > 1} {
            incr gate_copies [expr {[llength $copies] - 1}]
            incr enable_buffers [buffer_gate_inputs $copies ENA]
            incr enable_buffers [buffer_gate_inputs $copies SE]
        }
    }
    puts "cts: [llength $gates] clock gates, $gate_copies copies added, $enable_buffers enable and scan-enable buffers"

    # Lay out the trunk of clk
    # The port buffer feeds the partitions' spine and, through the registers' root, a north spine and a
    # south spine, which drops through the gap between the middle bank pairs to the band. Each register
    # spine splits west and east to two taps. Each tap serves a quarter of its region's sinks, taken in
    # order of x, so that the trees below the taps come out equally deep. With one tap above each
    # partition (C2), the taps served 67 to 1,574 sinks, and their means spread from 297 to 404 ps at SS.
    set bank_low [tcl::mathfunc::min {*}[lmap bank $banks {[$bank getBBox] yMin}]]
    set bank_high [tcl::mathfunc::max {*}[lmap bank $banks {[$bank getBBox] yMax}]]
    set partition_top [tcl::mathfunc::max {*}[lmap inst $partitions {[$inst getBBox] yMax}]]
    set north_y [expr {($bank_high + [$core yMax]) / 2.0 / $dbu}]
    set band_y [expr {($partition_top + $bank_low) / 2.0 / $dbu}]
    set middle [expr {($bank_low + $bank_high) / 2.0 / $dbu}]
    set ::bank_row_low [expr {$bank_low / double($dbu)}]
    set ::bank_row_high [expr {$bank_high / double($dbu)}]

    set port [$block findBTerm clk]
    set port_net [$port getNet]
    set port_box [[lindex [$port getBPins] 0] getBBox]
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
    set port_y [expr {min([$port_box yMin], [$core yMax] - 4 * $dbu) / double($dbu)}]
    set sinks [located_loads $port_net]
    set ::clock_root [add_clock_buffer $::trunk_cell clktrunk_port $port_net $port_x $port_y]
    set registers_root [add_clock_buffer $::trunk_cell clktrunk_registers $::clock_root $port_x [expr {$port_y - 2.0}]]

    set ::clock_taps {}
    set ::clock_spines {}
    foreach region {north band} y [list $north_y $band_y] {
        set members {}
        foreach entry $sinks {
            if {($region eq "north") == ([lindex $entry 2] > $middle)} {
                lappend members $entry
            }
        }
        set members [lsort -real -index 1 $members]

        # Take the band's sinks in the gap above the keep-out out of the quarters
        # Taken by x, the gap's lowest sinks went to the east quarter of S52, whose tap stood 90 um east
        # and 90 um north of them, and the tree below it reached them by one unbuffered net of 170 um:
        # 288.7 ps of skew after the tree, and 131 ps in the wire buffer that the global route's repair
        # put on that net.
        set gap_sinks {}
        if {$region eq "band"} {
            set boxes [lsort -integer -index 0 [lmap inst $partitions {
                list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]
            }]]
            set gap [list [expr {[lindex $boxes 1 1] / double($dbu)}] [expr {[lindex $boxes 2 0] / double($dbu)}] \
                [expr {[lindex $boxes 1 2] / double($dbu)}]]
            set remaining {}
            foreach entry $members {
                lassign $entry iterm x_sink y_sink
                if {$x_sink > [lindex $gap 0] && $x_sink < [lindex $gap 1] && $y_sink < [lindex $gap 2]} {
                    lappend gap_sinks $entry
                } else {
                    lappend remaining $entry
                }
            }
            set members $remaining
        }
        set count [llength $members]
        set quarters {}
        for {set index 0} {$index < 4} {incr index} {
            lappend quarters [lrange $members [expr {$index * $count / 4}] [expr {($index + 1) * $count / 4 - 1}]]
        }
        set spine [route_clock $::trunk_cell clktrunk_$region $registers_root $port_x [expr {$port_y - 2.0}] $port_x $y]
        foreach side {west east} pair {{0 1} {2 3}} {
            set centres [lmap index $pair {lindex [centre_of [lindex $quarters $index]] 0}]
            set branch [route_clock $::tap_cell clktrunk_${region}_$side $spine $port_x $y [expr {([lindex $centres 0] + [lindex $centres 1]) / 2}] $y]
            foreach index $pair x $centres {
                set tap [add_clock_buffer $::tap_cell clktap_${region}_$index $branch $x $y]
                dict set ::clock_taps [$tap getName] [dict create clock clk x $x y $y]
                foreach entry [lindex $quarters $index] {
                    [lindex $entry 0] disconnect
                    [lindex $entry 0] connect $tap
                }
                puts "cts: clktap_${region}_$index at x = [format %.1f $x] um takes [llength [lindex $quarters $index]] sinks"
            }
        }

        # Give the gap's sinks a tap of their own at their centre, reached from the spine
        if {[llength $gap_sinks]} {
            lassign [centre_of $gap_sinks] x y_gap
            set branch [route_clock $::tap_cell clktrunk_gap $spine $port_x $y $x $y_gap]
            set tap [add_clock_buffer $::tap_cell clktap_gap $branch $x $y_gap]
            dict set ::clock_taps [$tap getName] [dict create clock clk x $x y $y_gap]
            foreach entry $gap_sinks {
                [lindex $entry 0] disconnect
                [lindex $entry 0] connect $tap
            }
            puts "cts: clktap_gap at ([format %.1f $x], [format %.1f $y_gap]) um takes [llength $gap_sinks] sinks"
        }
    }

    # Feed the partitions from a spine of their own, which leaves the port before the registers' root
    set spine_x [expr {$port_x + 3.0}]
    set spine_y [expr {$band_y - 4.0}]
    set partition_spine [route_clock $::trunk_cell clktrunk_partitions $::clock_root $spine_x $port_y $spine_x $spine_y]
    set partition_x [lsort -real [lmap inst $partitions {expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0 / $dbu}}]]
    foreach side {west east} pair {{0 1} {2 3}} {
        set x [expr {([lindex $partition_x [lindex $pair 0]] + [lindex $partition_x [lindex $pair 1]]) / 2}]
        dict set ::clock_spines partitions $side [route_clock $::tap_cell clktrunk_partitions_$side $partition_spine $spine_x $spine_y $x $spine_y]
    }

    # Give ring_clk a tap at the centre of its sinks in each region, since its 60 registers and 48 gates need no trunk
    # With one tap (C6), the tree builder hung a north register on a leaf in the band, 120 um away.
    # Its partitions hang from a spine along the band, which runs from the port buffer to the last partition.
    # Fed from the port buffer alone, each by a chain of its own, they loaded it with 200 um of wire and
    # 165 ps of slew at TT (C5).
    set port [$block findBTerm ring_clk]
    set ring_net [$port getNet]
    set port_box [[lindex [$port getBPins] 0] getBBox]
    set x [expr {max([$port_box xMax], [$core xMin] + 2 * $dbu) / double($dbu)}]
    set y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
    set ring_loads [located_loads $ring_net]
    set ring_root [add_clock_buffer $::tap_cell clktrunk_ring $ring_net $x $y]
    set ring_registers [add_clock_buffer $::tap_cell clktrunk_ring_registers $ring_root [expr {$x + 2.0}] $y]
    foreach region {north band} {
        set members {}
        foreach entry $ring_loads {
            if {($region eq "north") == ([lindex $entry 2] > $middle)} {
                lappend members $entry
            }
        }
        if {![llength $members]} {
            continue
        }
        lassign [centre_of $members] tap_x tap_y
        set ring_tap [route_clock $::tap_cell clktap_ring_$region $ring_registers $x $y $tap_x $tap_y]
        dict set ::clock_taps [$ring_tap getName] [dict create clock ring_clk x $tap_x y $tap_y]
        foreach entry $members {
            [lindex $entry 0] disconnect
            [lindex $entry 0] connect $ring_tap
        }
        puts "cts: clktap_ring_$region takes [llength $members] sinks"
    }

    set ring_pins [lsort -real -index 1 [lmap iterm [dict get $partition_pins ring_clk] {
        list $iterm [expr {[lindex [$iterm getAvgXY] 1] / double($dbu)}]
    }]]
    set ring_spine {}
    set net $ring_root
    set from $x
    foreach entry $ring_pins {
        set net [route_clock $::tap_cell clkring_spine_[llength $ring_spine] $net $from $spine_y [lindex $entry 1] $spine_y]
        lappend ring_spine $net
        set from [lindex $entry 1]
    }

    # Build a tree below each tap, with the wire of the layers that clock nets use
    set_wire_rc -clock -layers {M4 M5}
    build_clock_tree {*}$args -clk_nets [dict keys $::clock_taps]
    set_propagated_clock [all_clocks]

    # Put a buffer in front of each group of up to 12 free registers on a leaf net
    # The tree builder balances the gates' clock pins against the registers' own, so the registers behind a
    # gate come later by the gate's delay. A buffer with a load like a gate copy's brings the free registers
    # to the same depth. Lifting the gates to their leaf buffer's input instead (C4) left up to 20 gate pins
    # on one net, with 298 ps of slew at a head gate copy at SS.
    set matched 0
    set groups_made 0
    set early {}
    set early_found {}
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set free {}
        foreach entry [located_loads $net] {
            set inst [[lindex $entry 0] getInst]
            if {![string match {[SD][DF]F*} [[$inst getMaster] getName]]} {
                continue
            }
            set name [string map {"\\" ""} [$inst getName]]
            set hits [lmap pattern $::early_registers {string match $pattern $name}]
            if {[lsearch -exact $hits 1] >= 0} {
                dict incr early_found [lindex $::early_registers [lsearch -exact $hits 1]]
                [lindex $entry 0] disconnect
                lappend early $entry
                continue
            }
            lappend free $entry
        }
        if {![llength $free] || [tap_above $net] eq ""} {
            continue
        }
        foreach group [split_by_location $free $::gate_group_size $::gate_group_diameter] {
            lassign [centre_of $group] x y
            set output [add_clock_buffer $::match_cell clkmatch_$groups_made $net $x $y]
            foreach entry $group {
                [lindex $entry 0] disconnect
                [lindex $entry 0] connect $output
            }
            incr groups_made
            incr matched [llength $group]
        }
    }
    puts "cts: $matched free registers behind $groups_made matching buffers, [llength $early] taken off for early clocks"
    foreach pattern $::early_registers {
        if {![dict exists $early_found $pattern]} {
            error "cts: no register on a leaf matches $pattern"
        }
    }

    # Collect the leaf buffers, those that drive register clock pins, by clock
    set leaves {}
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK" && [string match {[SD][DF]F*} [[[$iterm getInst] getMaster] getName]]} {
                set tap [tap_above $net]
                if {$tap eq ""} {
                    error "cts: leaf [$net getName] hangs from no tap"
                }
                dict lappend leaves [dict get $::clock_taps $tap clock] [$driver getInst]
                break
            }
        }
    }
    dict for {clock buffers} $leaves {
        puts "cts: $clock has [llength $buffers] leaf buffers"
    }

    # Hang each bank beside the nearest leaf of its clock, on the leaf's input net
    proc nearest_leaf {buffers x y} {
        set best ""
        foreach buffer $buffers {
            lassign [$buffer getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $buffer
                set best_distance $distance
            }
        }
        return $best
    }
    # Hang each group of early registers beside the nearest buffer of the tree's last level, the one that
    # drives the matching buffers and the gate copies, on that buffer's input net
    set tree_leaves {}
    foreach buffer [dict get $leaves clk] {
        dict set tree_leaves [[[[$buffer findITerm A] getNet] getFirstOutput] getInst] 1
    }
    set early_count 0
    foreach group [split_by_location $early $::gate_group_size $::gate_group_diameter] {
        lassign [centre_of $group] x y
        set leaf [nearest_leaf [dict keys $tree_leaves] [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
        set net [add_clock_buffer $::early_cell clkearly_$early_count [[$leaf findITerm A] getNet] $x $y]
        foreach entry $group {
            [lindex $entry 0] connect $net
        }
        incr early_count
    }
    puts "cts: [llength $early] early registers behind $early_count buffers beside leaf buffers"

    set bank_count 0
    dict for {name entries} $::sram_pins {
        lassign [lindex $entries 0] first_iterm net_name
        set clock [expr {$net_name eq "ring_clk" ? "ring_clk" : "clk"}]
        lassign [$first_iterm getAvgXY] found x y
        set leaf [nearest_leaf [dict get $leaves $clock] $x $y]
        set net [add_clock_buffer $::bank_cell clkbuf_sram_$bank_count [[$leaf findITerm A] getNet] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        foreach entry $entries {
            [lindex $entry 0] connect $net
        }
        puts "cts: $name on clkbuf_sram_$bank_count, beside [$leaf getName]"
        incr bank_count
    }
    set ::sram_pins {}

    # Feed each partition's clock pins from the partitions' spine of clk and the ring spine
    foreach clock $::partition_clock_pins {
        foreach iterm [dict get $partition_pins $clock] {
            set inst_name [[$iterm getInst] getName]
            lassign [$iterm getAvgXY] found x1 y1
            set x1 [expr {$x1 / double($dbu)}]
            set y1 [expr {$y1 / double($dbu)}]
            if {$clock eq "clk"} {
                set net [dict get $::clock_spines partitions [expr {$x1 < $port_x ? "west" : "east"}]]
            } else {
                set net [lindex $ring_spine [lsearch -exact -index 0 $ring_pins $iterm]]
            }
            set driver [[$net getFirstOutput] getInst]
            lassign [$driver getLocation] x0 y0
            set net [route_clock $::tap_cell clkport_${inst_name}_$clock $net [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] $x1 $y1]
            $iterm connect $net
            puts "cts: $inst_name/$clock fed from [$driver getName]"
        }
    }

    detailed_placement -max_displacement {60 60}
    set_propagated_clock [all_clocks]

    # Trim the taps to the latest one, then meet the partitions, adding delay only
    # A delay buffer adds about 22 ps ahead of a tap or a partition pin at SS.
    set internal {}
    foreach clock $::partition_clock_pins {
        dict set internal $clock [partition_tree_delay $clock]
    }
    for {set round 0} {$round < 3} {incr round} {
        set changed 0
        set arrivals [sink_arrivals]
        set tap_times {}
        set partition_times {}
        dict for {clock pins} $arrivals {
            dict for {iterm time} $pins {
                set inst [$iterm getInst]
                if {[[$inst getMaster] getName] eq "kamenz_port"} {
                    dict set partition_times $clock $iterm [expr {$time + [dict get $internal $clock]}]
                } elseif {![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
                    dict lappend tap_times [tap_above [$iterm getNet]] $time
                }
            }
        }
        set means {}
        dict for {tap times} $tap_times {
            dict set means $tap [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
        }
        foreach clock $::partition_clock_pins {
            set taps [dict filter $means script {tap mean} {expr {[dict get $::clock_taps $tap clock] eq $clock}}]
            set registers [concat {*}[lmap tap [dict keys $taps] {dict get $tap_times $tap}]]
            set mean [expr {[tcl::mathop::+ {*}$registers] / double([llength $registers])}]
            set tap_latest [tcl::mathfunc::max {*}[dict values $taps]]
            set partition_latest [tcl::mathfunc::max {*}[dict values [dict get $partition_times $clock]]]
            puts "cts: $clock round $round, top registers [format %.1f $mean] ps at SS, taps\
                [join [lmap {tap time} $taps {format %.1f $time}] { }] ps, partitions' registers\
                [join [lmap {iterm time} [dict get $partition_times $clock] {format %.1f $time}] { }] ps"

            # Meet the latest tap in the first round, and later only the taps left under the median
            # Taken again each round, the latest tap drew every tap up by 60 ps over three rounds (C3).
            set sorted [lsort -real [dict values $taps]]
            set tap_target [expr {$round == 0 ? $tap_latest : [lindex $sorted [expr {[llength $sorted] / 2}]]}]
            dict for {tap time} $taps {
                set count [expr {int(($tap_target - $time) / 22.0 + 0.5)}]
                if {$tap_target - $time > $::tolerance_ps && $count > 0} {
                    delay_pin [[[[$block findNet $tap] getFirstOutput] getInst] findITerm A] $::delay_cell $count clktrim
                    incr changed
                }
            }

            # Delay the registers' common root when the partitions come late, in the first round only
            # Their views put 288 ps of clk between pin and registers at SS, more than the trunk can give
            # back, so the top's registers wait for them on the path that they all share.
            set target [expr {$round == 0 ? $tap_latest : $mean}]
            set count [expr {int(($partition_latest - $tap_latest) / 22.0 + 0.5)}]
            if {$round == 0 && $partition_latest - $tap_latest > $::tolerance_ps && $count > 0} {
                set root [expr {$clock eq "clk" ? "clktrunk_registers" : "clktrunk_ring_registers"}]
                delay_pin [[$block findInst $root] findITerm A] $::delay_cell $count clkroot
                set target [expr {$tap_latest + 22.0 * $count}]
                incr changed
            }
            dict for {iterm time} [dict get $partition_times $clock] {
                set count [expr {int(($target - $time) / 22.0 + 0.5)}]
                if {$target - $time > $::tolerance_ps && $count > 0} {
                    delay_pin $iterm $::delay_cell $count clkport_delay
                    incr changed
                }
            }
        }
        if {$changed == 0} {
            break
        }
        detailed_placement -max_displacement {60 60}
    }

    # Route the trunk and the tree above the leaves at double width and spacing
    create_ndr -name clock_double -width {M2:M7 *2} -spacing {M2:M7 *2}
    set rules 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
            continue
        }
        set leaf 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isOutputSignal] && ([string match {[SD][DF]F*} [$master getName]] || [$master isBlock])} {
                set leaf 1
                break
            }
        }
        if {!$leaf} {
            assign_ndr -ndr clock_double -net [$net getName]
            incr rules
        }
    }
    puts "cts: double width and spacing on $rules clock nets above the leaves"
}

source $::env(FLOW_DIR)/kamenz_sched/repair.tcl

# Build, report and repair as at the partition
source $::env(FLOW_DIR)/cts.tcl
