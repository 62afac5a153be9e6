# Bounded timing repair

# One repair move takes about 2 s at the top once the tree is built, against milliseconds in the
# partition, and a full timing update about a minute, so the shared scripts' full passes over thousands
# of setup and hold endpoints would run for hours. Setup repair works on the worst paths for a fixed
# number of moves, and hold repair stops at 5% of the instances in buffers.
rename repair_timing repair_timing_unbounded
proc repair_timing {args} {
    if {"-setup" in $args} {
        repair_timing_unbounded -setup -setup_margin 0 -repair_tns 0 -max_iterations 300
    } else {
        # Reaching the buffer cap stops the repair with RSZ-0060, which here is the expected end
        if {[catch {repair_timing_unbounded -hold -hold_margin 10 -max_buffer_percent 5} message]} {
            if {![string match *RSZ-0060* $message]} {
                error $message
            }
            puts "repair: hold repair stopped at the buffer cap"
        }
    }
}
