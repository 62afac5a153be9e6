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
