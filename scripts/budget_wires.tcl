# Partition boundary wires at the top

set input_db $::env(BUDGET_DB)
source $::env(FLOW_DIR)/setup.tcl
set out $::env(BUDGET_OUT)
file mkdir $out

# Read the extraction before the constraints, so that the budgets' mean arrival sees it
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(BUDGET_SPEF)] 1]
read_spef $::env(BUDGET_SPEF)
sta::set_path_divider /
set ::hold_test_pins 1
set ::clock_tree_built 1
read_sdc $::env(BUDGET_SDC)
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
set scene [sta::cmd_scene]
puts "budget_wires: [[ord::get_db_block] getName] read with $::env(BUDGET_SPEF)"

# Port groups of the partition, as its SDC splits them
set groups {
    requests        {req_valid req_data*}               in
    req_ready       {req_ready}                         out
    queues_empty    {queues_empty}                      out
    credits_loaded  {credits_loaded}                    out
    completions     {cpl_*}                             out
    ll_requests     {ll_req_valid ll_req_data*}         out
    ll_credits      {ll_crd_req ll_crd_rwd}             in
    ll_responses    {ll_rsp_valid ll_rsp_data*}         in
    ring_in         {ring_in_valid ring_in_data*}       in
    ring_out        {ring_out_valid ring_out_data*}     out
    port_id         {port_id*}                          in
    scan_in_clk     {scan_in[0]}                        in
    scan_in_ring    {scan_in[1]}                        in
    scan_out_clk    {scan_out[0]}                       out
    scan_out_ring   {scan_out[1]}                       out
    resets          {rst_n ring_rst_n}                  in
    test_controls   {scan_en test_mode}                 in
}

# Find the net of an instance pin or a top port
proc net_of {pin} {
    if {[$pin is_top_level_port]} {
        return [[$pin term] net]
    }
    return [$pin net]
}

# Read the partition view's own clock insertion, the mean of its shortest and longest tree path
set view [open $::env(PORT_VIEW_DIR)/kamenz_port_$corner.lib]
set liberty [read $view]
close $view
set internal {}
foreach clock {clk ring_clk} {
    set start -1
    if {[regexp -indices "pin\\s*\\(\\s*\"?$clock\"?\\s*\\)" $liberty where]} {
        set start [lindex $where 0]
    }
    set body [string range $liberty $start [expr {$start + 4000}]]
    if {$start < 0 || ![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\)} $body -> shortest]
        || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\)} $body -> longest]} {
        error "budget_wires: no clock tree path for $clock in the partition view"
    }
    dict set internal $clock [expr {($shortest + $longest) / 2.0}]
    puts "budget_wires: view $clock tree [format %.1f $shortest] to [format %.1f $longest] ps"
}

# Take a clock pin's arrival midway between early and late, as the budgets do
proc arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
        error "budget_wires: no clock arrival at [get_full_name $pin]"
    }
    return [expr {($late + $early) / 2.0}]
}

# Measure the mean arrival of the top's registers and of each partition copy
set clock_file [open $out/clocks.tsv w]
puts $clock_file "clock\tsinks\tmean_ps"
set copies [lsort [lmap cell [get_cells -filter "ref_name == kamenz_port" *] {get_full_name $cell}]]
if {[llength $copies] != 4} {
    error "budget_wires: [llength $copies] partition copies found, not 4"
}
set partition_mean {}
foreach clock {clk ring_clk} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set master [[[$pin instance] cell] name]
        if {$master eq "kamenz_port" || [string match fake* $master]} continue
        set sum [expr {$sum + [arrival $pin]}]
        incr count
    }
    set top_mean [expr {$sum / $count}]
    dict set partition_mean top $clock $top_mean
    puts $clock_file "$clock\ttop registers $count\t[format %.1f $top_mean]"
    puts "budget_wires: $clock top registers $count, mean [format %.1f $top_mean] ps"
    foreach copy $copies {
        set mean [expr {[arrival [get_pins $copy/$clock]] + [dict get $internal $clock]}]
        dict set partition_mean $copy $clock $mean
        puts $clock_file "$clock\t$copy\t[format %.1f $mean]"
        puts "budget_wires: $clock $copy mean [format %.1f $mean] ps, [format %+.1f [expr {$mean - $top_mean}]] ps from the top"
    }
}
close $clock_file

# Trace the worst setup path through every partition pin
# An input's top part is its arrival less the copy's mean. An output's top part is what the rest of
# the path needs before the capture edge, counted back to the same mean.
proc trace {copy pin direction clock} {
    global partition_mean scene
    if {$direction eq "in"} {
        set ends [find_timing_paths -to $pin -path_delay max -group_path_count 1]
    } else {
        set ends [find_timing_paths -through $pin -path_delay max -group_path_count 1]
    }
    if {![llength $ends]} {
        return {}
    }
    set end [lindex $ends 0]
    set points [get_property $end points]
    set names [lmap point $points {get_full_name [get_property $point pin]}]
    set index [lsearch -exact $names [get_full_name $pin]]
    if {$index < 0} {
        error "budget_wires: the path through [get_full_name $pin] does not list it"
    }
    set at_pin [get_property [lindex $points $index] arrival]
    set mean [dict get $partition_mean $copy $clock]
    if {$direction eq "in"} {
        set segment [lrange $points 0 $index]
        set start [get_property [lindex $points 0] pin]
        set other [get_full_name $start]
        set begin [get_property [lindex $points 0] arrival]
        if {![$start is_top_level_port] && [[[$start instance] cell] name] ne "kamenz_port"} {
            foreach clock_pin [get_pins -of_objects [$start instance]] {
                if {[get_property $clock_pin lib_pin_name] eq "CLK"} {
                    set begin [get_property $clock_pin arrival_max_rise]
                }
            }
        }
        set delay [expr {$at_pin - $begin}]
        set used [expr {$at_pin - $mean}]
    } else {
        set segment [lrange $points $index end]
        set other [get_full_name [get_property [lindex $points end] pin]]
        set at_end [get_property [lindex $points end] arrival]
        set delay [expr {$at_end - $at_pin}]
        set period [get_property [get_clocks $clock] period]
        set used [expr {$delay + $period + $mean - [sta::time_sta_ui [$end data_required_time]]}]
    }
    set nets {}
    set cells 0
    foreach point $segment {
        set point_pin [get_property $point pin]
        set net [net_of $point_pin]
        if {$net ne "NULL"} {
            dict set nets [get_full_name $net] 1
        }
        if {$point ne [lindex $segment 0] && ![$point_pin is_top_level_port] && [get_property $point_pin direction] eq "output"} {
            incr cells
        }
    }
    set pin_net [net_of [sta::get_port_pin_error pin $pin]]
    set load [expr {[$pin_net capacitance $scene max] * 1e15}]
    return [list $other [format %.1f $delay] [format %.1f $used] $cells [format %.2f $load] [dict keys $nets]]
}

# Walk every copy and group
set rows {}
set all_nets {}
set traced 0
set untimed 0
foreach {group patterns direction} $groups {
    if {$group eq "test_controls"} {
        # Free the test controls only now, since the functional mode holds them at 0
        unset_case_analysis [get_ports {scan_en test_mode}]
        sta::worst_slack_cmd max
    }
    foreach copy $copies {
        foreach pin [get_pins [lmap pattern $patterns {string cat $copy/ $pattern}]] {
            set pin_name [get_property $pin lib_pin_name]
            set clock [expr {[string match ring_* $pin_name] || $pin_name in {port_id[0] port_id[1] scan_in[1] scan_out[1]} ? "ring_clk" : "clk"}]
            set found [trace $copy $pin $direction $clock]
            if {![llength $found]} {
                set pin_net [get_full_name [net_of [sta::get_port_pin_error pin $pin]]]
                set found [list - - - - - $pin_net]
                incr untimed
            } else {
                incr traced
            }
            foreach net [lindex $found end] {
                dict set all_nets $net 1
            }
            lappend rows [list $copy $group $pin_name $direction $clock {*}$found]
        }
    }
    puts "budget_wires: $group traced"
}
puts "budget_wires: $traced pins traced, $untimed without a timed path"

# Measure the routed length of every net on the traced paths
report_wire_length -net [dict keys $all_nets] -detailed_route -file $out/wires.csv
set lengths {}
set file [open $out/wires.csv]
foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "drt:"} {
        dict set lengths [lindex $line 1] [lindex $line 2]
    }
}
close $file
set missing [llength [lmap net [dict keys $all_nets] {if {[dict exists $lengths $net]} continue; set net}]]
if {$missing} {
    error "budget_wires: $missing nets have no routed length"
}

# Write each pin with the wire of its path, then the worst of each group and copy
set file [open $out/pins.tsv w]
puts $file "copy\tgroup\tpin\tdirection\tclock\tother_end\tdelay_ps\ttop_part_ps\ttop_cells\tpin_load_ff\twire_um\tlongest_net_um\tnets"
set worst {}
foreach row $rows {
    set nets [lindex $row end]
    set wire 0.0
    set longest 0.0
    foreach net $nets {
        set length [dict get $lengths $net]
        set wire [expr {$wire + $length}]
        set longest [expr {max($longest, $length)}]
    }
    set row [linsert $row end-1 [format %.1f $wire] [format %.1f $longest]]
    puts $file [join [lreplace $row end end [join $nets " "]] \t]
    lassign $row copy group
    set key [list $group $copy]
    set part [lindex $row 7]
    if {![dict exists $worst $key] || ($part ne "-" && ([lindex [dict get $worst $key] 7] eq "-" || $part > [lindex [dict get $worst $key] 7]))} {
        dict set worst $key $row
    }
    if {![dict exists $worst [list $group $copy wire]] || $wire > [lindex [dict get $worst [list $group $copy wire]] 10]} {
        dict set worst [list $group $copy wire] $row
    }
}
close $file

set file [open $out/summary.tsv w]
puts $file "group\tcopy\tworst_pin\tother_end\tdelay_ps\ttop_part_ps\ttop_cells\tpin_load_ff\twire_um\tlongest_wire_pin\tlongest_wire_um\tits_delay_ps"
foreach {group patterns direction} $groups {
    foreach copy $copies {
        lassign [dict get $worst [list $group $copy]] - - pin - - other delay part cells load wire
        set long [dict get $worst [list $group $copy wire]]
        set line [list $group $copy $pin $other $delay $part $cells $load $wire [lindex $long 2] [lindex $long 10] [lindex $long 6]]
        puts $file [join $line \t]
        puts "budget_wires: [join $line { }]"
    }
}
close $file
puts "budget_wires: done, [llength $rows] pins in $out/pins.tsv"
