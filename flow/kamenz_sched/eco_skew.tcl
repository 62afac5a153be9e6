# Useful skew at the completion banks, sourced by eco_repair.tcl after its setup repair
#
# The bank row's write pins are fed from every port's staging head across the band: on the release's
# routed layout, bank 0's write data pins (the west end of the row) missed setup by 49.8 ps at SS after
# the setup repair, on a path from port 3's staging head (the east end of the band) whose launch clock
# came 86 ps after bank 0's clock (runs/ "Release 1.0 run"). A bank's clock pin is alone on its net, so
# a delay on that net moves only that bank's clock: its write and address pins gain the delay in setup
# and lose it in hold, which the hold repair after this step takes back, and its read outputs lose it in
# setup. The delays go in front of the input of the buffer that drives the bank's clock pin, which stays
# the pin's driver: the bank's clock pin is 25 fF, and a BUFx2 put in front of the pin itself gave it
# 150.9 ps of slew at SS in the release's first ECO. A BUFx2 is added while the bank's inputs miss the
# margin and its read outputs have the margin and 30 ps more (a BUFx2 into one buffer's input gives about
# 15 to 20 ps at SS). No buffer is taken out again, since remove_buffers strips every buffer when its
# argument matches nothing.

proc bank_pin_slacks {cell} {
    # Slacks in ps, as the SDC's time unit
    set worst_in 1e9
    set worst_out 1e9
    set worst_hold 1e9
    foreach pin [get_pins -of_objects $cell] {
        set direction [get_property $pin direction]
        if {[get_property $pin lib_pin_name] eq "clk"} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF"} {
            continue
        }
        if {$direction eq "input"} {
            set worst_in [expr {min($worst_in, $slack)}]
            set hold [get_property $pin slack_min]
            if {$hold ne "" && $hold ne "INF"} {
                set worst_hold [expr {min($worst_hold, $hold)}]
            }
        } elseif {$direction eq "output"} {
            set worst_out [expr {min($worst_out, $slack)}]
        }
    }
    return [list $worst_in $worst_out $worst_hold]
}

proc bank_useful_skew {margin_ps max_buffers} {
    set margin $margin_ps
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set added 0
    foreach cell [get_cells -filter "ref_name == fakeram7_256x256" *] {
        set name [get_full_name $cell]
        lassign [bank_pin_slacks $cell] worst_in worst_out worst_hold
        set line [format "eco_skew: %s inputs %.1f ps, outputs %.1f ps, input hold %.1f ps" $name \
            $worst_in $worst_out $worst_hold]
        if {$worst_in >= $margin} {
            puts "$line, no delay"
            continue
        }
        set clock_pin [get_pins $name/clk]
        set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
        if {[llength $driver] != 1} {
            error "eco_skew: $name/clk has [llength $driver] drivers"
        }
        set driver_cell [get_cells -of_objects $driver]
        set driver_input [get_pins -of_objects $driver_cell -filter "direction == input"]
        if {[llength $driver_input] != 1} {
            error "eco_skew: the driver of $name/clk, [get_full_name $driver_cell], has [llength $driver_input] inputs"
        }
        lassign [[sta::sta_to_db_inst $driver_cell] getLocation] x y
        set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        set count 0
        set next_in $worst_in
        set next_out $worst_out
        set next_hold $worst_hold
        while {$count < $max_buffers && $next_in < $margin && $next_out >= $margin + 30.0} {
            set index $added
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $driver_input -location $location \
                -buffer_name bank_clock_delay_$index -net_name bank_clock_delay_net_$index
            [[sta::sta_to_db_pin $driver_input] getNet] setSigType CLOCK
            incr added
            incr count
            lassign [bank_pin_slacks $cell] next_in next_out next_hold
        }
        puts [format "%s; %d delay buffers, then inputs %.1f ps, outputs %.1f ps, input hold %.1f ps" $line \
            $count $next_in $next_out $next_hold]
    }
    puts "eco_skew: $added delay buffers in front of bank clock pins"
    return $added
}
