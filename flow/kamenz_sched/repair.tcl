# Bounded timing repair

# Estimate the nets that repair changes with the top's fitted wire RC
source $::env(FLOW_DIR)/kamenz_sched/wire_rc.tcl

# Bound setup and hold repair once the tree is built
# After the tree, each timing update at the top takes about 0.7 s against 0.12 s before the constraints
# are read again, because the port budgets then count from a register's clock pin (-reference_pin) and
# the reconvergence credit is traced for every port path. Turning that credit off cost 48 ps on the worst
# path and 1,000 more failing endpoints on S28's tree, so it stays on. A setup iteration tries up to 70
# moves on one path, and a full pass over the 1,200 failing endpoints would run for hours. Setup repair
# therefore works on the worst paths for a fixed number of moves, and hold repair stops at 5% of the
# instances in buffers.
# Hold repair after the tree is asked to keep 100 ps of setup slack on the paths that it delays, since
# the global route reads those paths up to about 200 ps worse than the tree's estimate. On S41's global
# route, six hold buffers (about 230 ps) sat on the line selector's read_valid path into the head gates'
# enables, which then missed by 147.8 ps; they came from the global route's own hold repair. The same
# tree with this margin (S43) came out as without it (4,430 buffers, the same slacks), and at the global
# route the margin took TNS from -20.6 to -17.2 ns on S41's tree. The global route stage sets it to 0,
# and S42, the first run placed for timing, was built with these settings.
set hold_setup_margin 100
rename repair_timing repair_timing_unbounded
proc repair_timing {args} {
    if {"-setup" in $args} {
        repair_timing_unbounded -setup -setup_margin 0 -repair_tns 0 -max_iterations 300
    } else {
        # Reaching the buffer cap stops the repair with RSZ-0060, which here is the expected end
        if {[catch {repair_timing_unbounded -hold -hold_margin 10 -setup_margin $::hold_setup_margin -max_buffer_percent 5} message]} {
            if {![string match *RSZ-0060* $message]} {
                error $message
            }
            puts "repair: hold repair stopped at the buffer cap"
        }
    }
}
