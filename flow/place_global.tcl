# Global placement

set input_db $::env(OUT_DIR)/pdn.odb
source $::env(FLOW_DIR)/setup.tcl
source $platform_dir/setRC.tcl
set_level_layers

set block [ord::get_db_block]
set failures {}

# Read the constraints, catching any name that matches nothing
sta::redirect_string_begin
read_sdc $::env(SDC)
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
foreach line [split $sdc_messages "\n"] {
    if {[regexp {^\[WARNING STA-[0-9]+\] .* not found} $line]} {
        lappend failures "constraint matches nothing: $line"
    }
}

# Limit fanout in the flow, so that scan_en and the resets get trees rather than chains
set_max_fanout 24 [current_design]

# Check the macros against the core and each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
}

# Check that every supply pin is on the grid
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        lappend failures "power grid of $net is not connected"
    }
}

# Stop before placement if the floorplan or the constraints are wrong
proc stop_on_failures {failures} {
    if {[llength $failures] == 0} {
        return
    }
    foreach failure $failures {
        puts "place_global: FAIL $failure"
    }
    error "place_global: [llength $failures] checks failed"
}
stop_on_failures $failures

# Place for timing and routability in the partition
# The top's own wrapper (flow/kamenz_sched/place_global.tcl) sets its density and passes, timing included.
if {$level eq "kamenz_port"} {
    global_placement -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1
} else {
    global_placement -density 0.62 -pad_left 1 -pad_right 1
}

# Stitch the scan chains on the placed flops
source $::env(FLOW_DIR)/scan_stitch.tcl

# Check that every endpoint is constrained
set check_file $::env(OUT_DIR)/check_setup.txt
check_setup -verbose > $check_file
set check_text [string trim [read [set channel [open $check_file]]]]
close $channel
if {$check_text ne ""} {
    puts $check_text
    lappend failures "check_setup is not clean, see $check_file"
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(OUT_DIR)/global.odb
stop_on_failures $failures
puts "place_global: all checks passed"
