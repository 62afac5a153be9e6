# Clock tree report by region

set input_db $::env(CLOCK_REPORT_DB)
source $::env(FLOW_DIR)/setup.tcl
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_wire_rc -clock -layers {M4 M5}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "clock_report: $corner corner, $input_db"

# Find the regions from the floorplan
set partitions {}
set banks {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        kamenz_port { lappend partitions $inst }
        fakeram7_256x256 { lappend banks $inst }
    }
}
if {[llength $partitions] != 4 || [llength $banks] != 8} {
    error "clock_report: expected 4 partitions and 8 banks, found [llength $partitions] and [llength $banks]"
}
set bank_low [expr {[tcl::mathfunc::min {*}[lmap bank $banks {[$bank getBBox] yMin}]] / double($dbu)}]
set centres [lsort -real [lmap inst $partitions {expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0 / $dbu}}]]
set bounds [lmap left [lrange $centres 0 2] right [lrange $centres 1 3] {expr {($left + $right) / 2}}]

# Read the partition's clock-tree path at this corner
proc partition_delay {pin_name} {
    set view [open $::env(PORT_VIEW_DIR)/kamenz_port_$::corner.lib]
    set text [read $view]
    close $view
    set found {}
    foreach kind {min max} {
        set pattern "pin\\(\"$pin_name\"\\).*?timing_type : ${kind}_clock_tree_path;.*?cell_rise\\(scalar\\).*?values\\(\"(\[0-9.\]+)\"\\)"
        if {![regexp $pattern $text -> value]} {
            error "clock_report: no $kind clock-tree path for $pin_name in the $::corner view"
        }
        lappend found $value
    }
    return [expr {([lindex $found 0] + [lindex $found 1]) / 2.0}]
}

# Sort the clock pins' arrivals by clock and region
set groups {}
set latencies [::clock_arrival::latencies]
if {![dict exists $latencies clk] || ![dict exists $latencies ring_clk]} {
    error "clock_report: no propagated arrival at the registers of clk and ring_clk"
}
dict for {clock pins} $latencies {
    dict for {pin corners} $pins {
        set time [expr {[lindex [dict values $corners] 0] * 1e12}]
        set inst [$pin instance]
        set cell [[$inst cell] name]
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set x [expr {$x / double($dbu)}]
        set y [expr {$y / double($dbu)}]
        if {$cell eq "kamenz_port"} {
            dict lappend groups "$clock partitions" [expr {$time + [partition_delay [get_name [$pin port]]]}]
            continue
        }
        if {$cell eq "fakeram7_256x256"} {
            dict lappend groups "$clock banks" $time
            continue
        }
        if {[string match ICG* $cell]} {
            continue
        }
        set column [llength [lmap bound $bounds {if {$x > $bound} {set bound} else continue}]]
        set region [expr {$y > $bank_low ? "north" : "band"}]
        dict lappend groups "$clock ${region}_$column" $time
        dict lappend groups "$clock registers" $time
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        set gated [expr {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]}]
        dict lappend groups "$clock [expr {$gated ? {gated} : {free}}] registers" $time
    }
}
foreach key [lsort [dict keys $groups]] {
    set times [dict get $groups $key]
    set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "clock_report: %s %-22s %6d pins, insertion %6.1f / %6.1f / %6.1f ps, skew %6.1f ps" \
        $corner $key [llength $times] $low $mean $high [expr {$high - $low}]]
}
foreach clock {clk ring_clk} {
    set registers [dict get $groups "$clock registers"]
    set mean [expr {[tcl::mathop::+ {*}$registers] / double([llength $registers])}]
    set partition_mean [expr {[tcl::mathop::+ {*}[dict get $groups "$clock partitions"]] / 4.0}]
    puts [format "clock_report: %s %s partitions' mean %+.1f ps from the top registers' mean" $corner $clock [expr {$partition_mean - $mean}]]
}

# Port registers against their mean
# Walk the netlist from each port through logic cells, forward from inputs and back from outputs, and stop
# at registers, clock gates and macros.
proc is_stop {master} {
    return [expr {[$master isBlock] || [string match {[SD][DF]F*} [$master getName]] || [string match ICG* [$master getName]]}]
}
set port_registers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] in {clk ring_clk rst_n ring_rst_n scan_en test_mode} || [$bterm getNet] eq "NULL"} {
        continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set queue [list [$bterm getNet]]
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {$forward == [$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_stop [$inst getMaster]]} {
                if {[string match {[SD][DF]F*} [[$inst getMaster] getName]]} {
                    dict set port_registers [$inst getName] 1
                }
                continue
            }
            foreach other [$inst getITerms] {
                if {$forward == [$other isOutputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
                    lappend queue [$other getNet]
                }
            }
        }
    }
}
puts "clock_report: $corner [dict size $port_registers] registers on port paths"
foreach clock {clk ring_clk} {
    set times {}
    dict for {pin corners} [dict get $latencies $clock] {
        if {[dict exists $port_registers [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
            dict set times [get_full_name $pin] [expr {[lindex [dict values $corners] 0] * 1e12}]
        }
    }
    if {![dict size $times]} {
        error "clock_report: no port register on $clock"
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / double([dict size $times])}]
    set worst 0.0
    dict for {pin time} $times {
        if {abs($time - $mean) > $worst} {
            set worst [expr {abs($time - $mean)}]
            set worst_pin $pin
        }
    }
    puts [format "clock_report: %s %s port skew %.1f ps over %d port registers, worst %s" $corner $clock $worst [dict size $times] $worst_pin]
}

# Slew at every pin of the clock network
set worst 0.0
set over 0
set count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set slew [expr {[get_property $pin slew_max] * 1.0}]
        incr count
        if {$slew > 60.0} {
            incr over
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
}
if {$count == 0} {
    error "clock_report: no clock net in the database"
}
puts [format "clock_report: %s clock-pin slew worst %.1f ps at %s, %d of %d pins over 60 ps" $corner $worst $worst_pin $over $count]

# Worst slack
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
puts [format "clock_report: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner $setup $setup_tns $hold $hold_tns]
