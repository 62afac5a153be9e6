# Clock tree dump for check_targets.py

set input_db $::env(CHECK_DB)
source $::env(FLOW_DIR)/setup.tcl
source $platform_dir/setRC.tcl

# Read the mode's constraints with its own variables
foreach {name value} $::env(CHECK_VARS) {
    set ::$name $value
}
foreach sdc $::env(CHECK_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Use extracted parasitics when the layout is routed
if {$::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics placement
}
sta::worst_slack_cmd max

puts "SESSION $::env(CHECK_LEVEL) $corner $::env(CHECK_MODE) $parasitics"
foreach clock [all_clocks] {
    puts "CLOCK [get_name $clock] [get_property $clock period]"
}

proc names {objects} {
    set list [lmap object $objects {get_name $object}]
    return [expr {[llength $list] ? [join [lsort $list] ,] : "-"}]
}

# Find the clock edge that a sink uses, or nothing for a pin that only passes the clock on
proc active_edge {vertex} {
    set edge ""
    set arcs [$vertex out_edge_iterator]
    while {[$arcs has_next]} {
        set arc [$arcs next]
        if {[$arc role] in {"Reg Clk to Q" "Latch En to Q" setup hold recovery removal}} {
            set edge [expr {[[lindex [$arc timing_arcs] 0] from_edge_name] eq "fall" ? "fall" : "rise"}]
            break
        }
    }
    $arcs finish
    return $edge
}

# Latency of each clock to a pin's active edge, as {clock {early late}} in ps
proc latencies {pin edge} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} continue
            set source [expr {$mark eq "^" ? "rise" : "fall"}]
            set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $source]}]]
            if {[dict exists $found $clock $side]} {
                set time [tcl::mathfunc::$side $time [dict get $found $clock $side]]
            }
            dict set found $clock $side $time
        }
        $paths finish
    }
    return $found
}

# Clock nets, then every pin on them
set drivers {}
set nets [lmap net [sta::find_all_clk_nets] {sta::find_net [$net getName]}]
foreach net $nets {
    set loads 0
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
            dict set drivers [get_full_name [get_cells -of_objects $pin]] 1
        } else {
            incr loads
        }
    }
    puts "NET [get_full_name $net] $loads"
}
foreach net $nets {
    foreach port [get_ports -quiet -of_objects $net] {
        set sourced {}
        foreach clock [all_clocks] {
            if {[get_full_name $port] in [lmap source [get_property $clock sources] {get_full_name $source}]} {
                lappend sourced $clock
            }
        }
        puts "PIN [get_full_name $port] [get_property $port direction] [format %.2f [get_property $port slew_max]] port [names $sourced]"
    }
    foreach pin [get_pins -quiet -of_objects $net] {
        set direction [get_property $pin direction]
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        puts "PIN [get_full_name $pin] $direction [format %.2f [get_property $pin slew_max]] $master [names [get_property $pin clocks]]"
        if {$direction ne "input" || [dict exists $drivers [get_full_name $cell]]} {
            continue
        }
        set edge [active_edge [lindex [$pin vertices] 0]]
        if {$edge eq ""} continue
        dict for {clock times} [latencies $pin $edge] {
            if {![dict exists $times min] || ![dict exists $times max]} continue
            puts "SINK [get_full_name $pin] $master $clock $edge [format %.2f [dict get $times min]] [format %.2f [dict get $times max]]"
        }
    }
}
puts "END"
