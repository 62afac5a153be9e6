# Scan chain stitch by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trace a clock pin back through gates and buffers to its port
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[string match ICG* $master_name]} {
                set next [[$inst findITerm CLK] getNet]
            } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
                set next [[$inst findITerm A] getNet]
            }
        }
        if {$next eq "NULL"} {
            return ""
        }
        set net $next
    }
    return ""
}

# Sort the scan flops of each clock domain
set chain_clocks [list 0 clk 1 ring_clk]
foreach {chain clock} $chain_clocks {
    set members($chain) {}
}
set root_of_net [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFHx1_* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set key [$clock_net getName]
    if {![dict exists $root_of_net $key]} {
        dict set root_of_net $key [clock_root $clock_net]
    }
    set root [dict get $root_of_net $key]
    set chain [lsearch -exact $chain_clocks $root]
    if {$chain < 1} {
        error "scan_stitch: [$inst getName] is clocked from '$root'"
    }
    set chain [lindex $chain_clocks [expr {$chain - 1}]]
    lassign [$inst getLocation] x y
    lappend members($chain) [list $inst $x $y]
}

# Snake through bands of ten rows, turning at each band
set band [expr {round(2.7 * $dbu)}]
proc snake_order {flops} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set row [expr {$y / $::band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# Fetch the net on a pin, making one for a free output
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "scan_[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

foreach {chain clock} $chain_clocks {
    set order [snake_order $members($chain)]
    if {[llength $order] == 0} {
        error "scan_stitch: chain $chain on $clock is empty"
    }

    # Move synchronizer first stages away from the chain's end
    set tail {}
    while {[string match *stage1* [[lindex $order end] getName]]} {
        lappend tail [lindex $order end]
        set order [lrange $order 0 end-1]
    }
    set order [linsert $order end-1 {*}$tail]

    # Chain scan_in through every flop
    set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
    [[lindex $order 0] findITerm SI] connect $scan_in
    for {set i 1} {$i < [llength $order]} {incr i} {
        set previous [lindex $order [expr {$i - 1}]]
        [[lindex $order $i] findITerm SI] connect [pin_net $previous QN]
    }

    # Replace the tie on scan_out by the last flop through its port buffer
    set scan_out [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set last_net [pin_net [lindex $order end] QN]
    set driver NULL
    foreach iterm [$scan_out getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        [[$driver getInst] findITerm A] connect $last_net
    } else {
        if {$driver ne "NULL"} {
            $driver disconnect
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $last_net
        [$buffer findITerm Y] connect $scan_out
        lassign [[lindex $order end] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
    puts "scan_stitch: chain $chain on $clock, [llength $order] flops, ends at [[lindex $order end] getName]"
}
