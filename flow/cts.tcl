# Clock tree

set input_db $::env(OUT_DIR)/placed.odb
source $::env(FLOW_DIR)/corners.tcl
read_sdc $::env(SDC)
set_max_fanout 24 [current_design]

set block [ord::get_db_block]

# Take the SRAMs' clock pins off their nets
# The tree builder would put them on a macro tree of their own, clocked well before the flops, so they are hung on the register tree after it is built.
set sram_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "kamenz_port"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] is_clock]} {
            dict lappend sram_pins [$inst getName] [list $iterm [$net getName]]
        }
    }
}
set sram_iterms [concat {*}[dict values $sram_pins]]
foreach entry $sram_iterms {
    [lindex $entry 0] disconnect
}
puts "cts: [llength $sram_iterms] clock pins of [dict size $sram_pins] SRAMs taken off the tree"

# Build the trees of clk and ring_clk
set_wire_rc -clock -layer M5
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 20 \
    -sink_clustering_max_diameter 40 \
    -repair_clock_nets

# Find the net that a clock net hangs from, climbing through tree buffers
proc climbs_to {net root} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[$net getName] eq $root} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getInst] getMaster]
        if {![string match BUF* [$master getName]]} {
            return 0
        }
        set input [[$driver getInst] findITerm A]
        set net [$input getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

# Collect the tree's leaf nets, those that reach register clock pins
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            lappend leaves $net
            break
        }
    }
}
puts "cts: [llength $leaves] leaf nets on registers"

# Give each SRAM a leaf buffer of its own, beside the nearest leaf of its tree
# Its clock pins load 25 fF each, which on a register leaf pushed the slew of 21 flops past 110 ps at SS.
set sram_count 0
dict for {name entries} $sram_pins {
    lassign [lindex $entries 0] first_iterm root
    lassign [$first_iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach net $leaves {
        if {![climbs_to $net $root]} {
            continue
        }
        lassign [[[$net getFirstOutput] getInst] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no leaf of $root for $name"
    }
    set leaf_buffer [[$best getFirstOutput] getInst]
    set parent [[$leaf_buffer findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_sram_$sram_count]
    set net [odb::dbNet_create $block clknet_sram_$sram_count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach entry $entries {
        [lindex $entry 0] connect $net
    }
    puts "cts: $name on clkbuf_sram_$sram_count, beside [$leaf_buffer getName] on [$parent getName]"
    incr sram_count
}
global_connect

# Read the constraints again, so that the port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_max_fanout 24 [current_design]
estimate_parasitics -placement
report_corners cts_before_repair

# Repair setup at SS, then hold at both corners, to 10 ps; a level's hold_margin.tcl adds its
# boundary margin (the partition: 20 ps more at its ports, since flat timing read its input paths up
# to 14 ps worse than its own sign-off did)
repair_timing -setup -setup_margin 0 -repair_tns 100
if {[file exists $::env(FLOW_DIR)/$level/hold_margin.tcl]} {
    source $::env(FLOW_DIR)/$level/hold_margin.tcl
}
repair_timing -hold -hold_margin 10 -max_buffer_percent 30

# Legalize the tree and the repair buffers
join_fences
detailed_placement -max_displacement {60 60}
check_placement -verbose

# Report timing at both corners and the tree
estimate_parasitics -placement
report_corners cts
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/cts_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt

set clock_file [open $reports/cts_clock.txt w]
foreach corner $corners {
    puts $clock_file "== $corner"
    puts $clock_file [sta::redirect_string_begin; report_clock_skew -scenes $corner -digits 1; sta::redirect_string_end]
    puts $clock_file [sta::redirect_string_begin; report_clock_latency -scenes $corner -digits 1; sta::redirect_string_end]
}
close $clock_file

# Report the worst slew at a register or SRAM clock pin, over both corners
set worst_slew 0.0
set worst_pin ""
set sram_clock_pins [lmap entry $sram_iterms {get_pins [[[lindex $entry 0] getInst] getName]/[[[lindex $entry 0] getMTerm] getName]}]
foreach pin [concat [all_registers -clock_pins] $sram_clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
}
puts "cts: worst clock pin slew [format %.1f $worst_slew] ps at $worst_pin"

set buffer_count 0
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
        incr buffer_count
    }
}
puts "cts: $buffer_count tree buffers"

write_db $out_dir/cts.odb
