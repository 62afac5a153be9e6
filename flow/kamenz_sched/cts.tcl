# Top-level clock tree

# Hang the partitions off each clock's root, out of the tree builder's reach
# Given the partitions' clock pins as macro sinks, the tree builder balanced them by the views' clock-tree
# paths with delay chains, and left the registers behind clock gates up to 220 ps before the free ones
# (S14, 212 ps of spread at SS). The tree is now built for the top's own registers alone, and each
# partition pin is fed by a buffer chain from the clock port, then delayed until the partition's
# registers (pin arrival plus the mean of the view's min and max clock-tree path) meet the mean of the
# top's registers. Where the partitions come late, the register tree's root is delayed instead.

set partition_clock_pins {clk ring_clk}
set chain_cell BUFx12_ASAP7_75t_L
set delay_cell BUFx4_ASAP7_75t_L
set chain_step_um 50.0
set tolerance_ps 15.0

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

# Make a buffer at a point, between two nets
proc add_clock_buffer {cell name input_net x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    return $output
}

# Put buffers in front of a pin, each driving the next
proc delay_pin {iterm cell count prefix} {
    set block [ord::get_db_block]
    lassign [$iterm getAvgXY] found x y
    for {set index 0} {$index < $count} {incr index} {
        set net [$iterm getNet]
        $iterm disconnect
        set name ${prefix}_$::clock_delay_count
        incr ::clock_delay_count
        set output [add_clock_buffer $cell $name $net $x $y]
        $iterm connect $output
    }
}
set ::clock_delay_count 0
set ::clock_source_nets {}

# SS arrival of each sink's clock pin in ps, by clock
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

# Find the clock gate above a register's clock pin, through the tree's buffers
proc gate_above {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[string match ICG* $cell]} {
            return [$inst findITerm CLK]
        }
        if {![string match BUF* $cell]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Balance the tree's leaves to its latest one, adding delay only
# The tree builder takes a clock gate's CLK pin as a sink with an estimated insertion delay, and at the top
# its arrivals at SS spread from 510 to 845 ps: registers behind the large gates (the map copy, the staging
# slots, the steering entries) came up to 220 ps early or 170 ps late. Each round first delays a gate until
# the latest leaf behind it meets the target, then delays each early leaf at its driver's input.
proc balance_clock_leaves {} {
    set block [ord::get_db_block]
    set targets {}
    for {set round 0} {$round < 6} {incr round} {
        set changed 0
        dict for {clock pins} [sink_arrivals] {
            set leaves {}
            dict for {iterm time} $pins {
                if {[[[$iterm getInst] getMaster] isBlock]} {
                    continue
                }
                set driver [[$iterm getNet] getFirstOutput]
                if {$driver eq "NULL"} {
                    continue
                }
                dict lappend leaves $driver $time
            }
            set means {}
            dict for {driver times} $leaves {
                dict set means $driver [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
            }
            set sorted [lsort -real [dict values $means]]

            # Keep the first round's target, since each whole delay buffer overshoots a little
            # In S20 a target taken again each round crept from 555 to 658 ps at SS.
            if {![dict exists $targets $clock]} {
                dict set targets $clock [lindex $sorted [expr {int(0.98 * ([llength $sorted] - 1))}]]
            }
            set target [dict get $targets $clock]

            # Gates first: the latest leaf behind each gate
            set gate_late {}
            dict for {driver mean} $means {
                set inst [$driver getInst]
                set gate [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [gate_above [$inst findITerm A]]}]
                if {$gate ne ""} {
                    dict set gate_late $gate [expr {[dict exists $gate_late $gate] ? max([dict get $gate_late $gate], $mean) : $mean}]
                }
            }
            set delayed_gates {}
            dict for {gate late} $gate_late {
                set count [expr {int(($target - $late) / 28.0 + 0.5)}]
                if {$target - $late > $::tolerance_ps && $count > 0} {
                    delay_pin $gate $::delay_cell $count clkgate
                    dict set delayed_gates $gate 1
                }
            }
            set gates [dict size $delayed_gates]

            # Then the leaves, except those behind a gate delayed in this round
            # In S20 every leaf behind any gate waited while some gate was delayed, so the leaves of the
            # 260-register head gate were never balanced and spread by 130 ps.
            set delayed 0
            dict for {driver mean} $means {
                set inst [$driver getInst]
                set cell [[$inst getMaster] getName]
                set head [expr {[string match ICG* $cell] ? [$inst findITerm CLK] : [$inst findITerm A]}]
                if {$head eq "NULL" || $head eq ""} {
                    continue
                }
                set gate [expr {[string match ICG* $cell] ? $head : [gate_above $head]}]
                if {$gate ne "" && [dict exists $delayed_gates $gate]} {
                    continue
                }
                set count [expr {int(($target - $mean) / 28.0 + 0.5)}]
                if {$target - $mean > $::tolerance_ps && $count > 0} {
                    delay_pin $head $::delay_cell $count clkleaf
                    incr delayed
                }
            }
            puts "cts: $clock leaves round $round, target [format %.1f $target] ps at SS,\
                [dict size $means] leaves from [format %.1f [lindex $sorted 0]] to [format %.1f [lindex $sorted end]] ps,\
                $gates gates and $delayed leaves delayed"
            incr changed [expr {$gates + $delayed}]
        }
        if {$changed == 0} {
            break
        }
        detailed_placement -max_displacement {60 60}
    }
}

# Find the name of the net at the top of a clock net's buffer chain, or nothing behind a clock gate
proc clock_root {net} {
    for {set depth 0} {$depth < 128} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return [$net getName]
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

rename clock_tree_synthesis build_clock_tree
proc clock_tree_synthesis {args} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Take the partitions' clock pins off their nets
    set partition_pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "kamenz_port"} {
            continue
        }
        foreach pin $::partition_clock_pins {
            set iterm [$inst findITerm $pin]
            dict lappend partition_pins $pin $iterm
            $iterm disconnect
        }
    }
    puts "cts: [llength [concat {*}[dict values $partition_pins]]] partition clock pins taken off the tree"

    build_clock_tree {*}$args
    set_propagated_clock [all_clocks]
    balance_clock_leaves

    # Drive each clock port's loads from one buffer beside the port
    # The port's net reached the register trees' roots and the first buffer of each partition chain,
    # 204 um of wire behind the SDC's driving cell, and its slew at SS was 302.6 ps after routing (S26).
    set core [$block getCoreArea]
    foreach clock $::partition_clock_pins {
        set port [$block findBTerm $clock]
        set port_net [$port getNet]
        set port_box [[lindex [$port getBPins] 0] getBBox]
        set x [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core xMin] + 2 * $dbu), [$core xMax] - 4 * $dbu)}]
        set y [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core yMin] + 2 * $dbu), [$core yMax] - 4 * $dbu)}]
        set loads [$port_net getITerms]
        set source [add_clock_buffer $::chain_cell clkport_root_$clock $port_net $x $y]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $source
        }
        dict set ::clock_source_nets $clock $source
        puts "cts: $clock port drives clkport_root_$clock, which takes its [llength $loads] loads"
    }

    # Feed each partition pin by a buffer chain from its clock port's buffer, a buffer every 50 um
    foreach clock $::partition_clock_pins {
        set port [$block findBTerm $clock]
        set root [dict get $::clock_source_nets $clock]
        set port_box [[lindex [$port getBPins] 0] getBBox]
        set x0 [expr {([$port_box xMin] + [$port_box xMax]) / 2.0}]
        set y0 [expr {([$port_box yMin] + [$port_box yMax]) / 2.0}]
        foreach iterm [dict get $partition_pins $clock] {
            set inst_name [[$iterm getInst] getName]
            lassign [$iterm getAvgXY] found x1 y1
            set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
            set count [expr {max(1, int(ceil($length / $::chain_step_um)))}]
            set net $root
            for {set index 1} {$index <= $count} {incr index} {
                set fraction [expr {double($index) / $count}]
                set net [add_clock_buffer $::chain_cell clkport_${inst_name}_${clock}_$index $net \
                    [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
            }
            $iterm connect $net
            puts "cts: $inst_name/$clock fed through $count buffers over [format %.0f $length] um"
        }
    }
    # Hang each bank beside the nearest register leaf of its clock, after that leaf's delay
    # The shared script hangs them on the leaf's parent net, which the balancing above leaves up to
    # 150 ps early, and the bank write paths then missed setup by up to 242 ps.
    set leaves {}
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                lappend leaves [$driver getInst]
                break
            }
        }
    }
    set bank_count 0
    dict for {name entries} $::sram_pins {
        lassign [lindex $entries 0] first_iterm root
        lassign [$first_iterm getAvgXY] found x y
        set best ""
        foreach leaf $leaves {
            if {[clock_root [[$leaf findITerm A] getNet]] ne $root} {
                continue
            }
            lassign [$leaf getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "cts: no register leaf of $root for $name"
        }
        set parent [[$best findITerm A] getNet]
        set net [add_clock_buffer [[$best getMaster] getName] clkbuf_sram_$bank_count $parent $x $y]
        foreach entry $entries {
            [lindex $entry 0] connect $net
        }
        puts "cts: $name on clkbuf_sram_$bank_count, beside [$best getName]"

        # A leaf's last delay buffer now also drives the wire to the bank's buffer
        # In S27 that load put 76 ps on the BUFx4 before bank 0's leaf, whose registers then came up
        # to 130 ps after the others, the latest of the clock at SS. The delay buffer is made a BUFx12.
        set driver [$parent getFirstOutput]
        if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $::delay_cell} {
            [$driver getInst] swapMaster [[ord::get_db] findMaster $::chain_cell]
            puts "cts: [[$driver getInst] getName] before [$best getName] made $::chain_cell"
        }
        incr bank_count
    }
    set ::sram_pins {}

    detailed_placement -max_displacement {60 60}
    set_propagated_clock [all_clocks]

    # Meet the top's registers with the partitions' registers, adding delay only
    # A delay buffer adds about 25 ps at the root and 30 ps at a partition pin at SS; the counts
    # use slightly larger steps, so that the rounds approach the latest arrival from below.
    foreach clock $::partition_clock_pins {
        set internal [partition_tree_delay $clock]
        for {set round 0} {$round < 4} {incr round} {
            set registers {}
            set partitions {}
            dict for {iterm time} [dict get [sink_arrivals] $clock] {
                if {[[[$iterm getInst] getMaster] getName] eq "kamenz_port"} {
                    dict set partitions $iterm [expr {$time + $internal}]
                } else {
                    lappend registers $time
                }
            }
            set mean [expr {[tcl::mathop::+ {*}$registers] / double([llength $registers])}]
            set target [tcl::mathfunc::max $mean {*}[dict values $partitions]]
            puts "cts: $clock round $round, top registers [format %.1f $mean] ps at SS, partitions' registers\
                [join [lmap {name time} $partitions {format %.1f $time}] { }] ps"
            set changed 0

            # Delay the register tree when a partition comes late
            set count [expr {int(($target - $mean) / 28.0 + 0.5)}]
            if {$target - $mean > $::tolerance_ps && $count > 0} {
                set root [dict get $::clock_source_nets $clock]
                foreach iterm [$root getITerms] {
                    if {![string match clkport_* [[$iterm getInst] getName]]} {
                        delay_pin $iterm $::delay_cell $count clkroot
                        incr changed
                    }
                }
            }

            # Delay each partition that comes early
            dict for {iterm time} $partitions {
                set count [expr {int(($target - $time) / 33.0 + 0.5)}]
                if {$target - $time > $::tolerance_ps && $count > 0} {
                    delay_pin $iterm $::delay_cell $count clkport_delay
                    incr changed
                }
            }
            if {$changed == 0} {
                break
            }
            detailed_placement -max_displacement {60 60}
        }
    }
}

source $::env(FLOW_DIR)/kamenz_sched/repair.tcl

# Build, hang the banks, repair and report as at the partition
source $::env(FLOW_DIR)/cts.tcl
