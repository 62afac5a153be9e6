Design review
=============

The plan of kamenz-sched was reviewed against the requirements before design work began. Each finding below comes with a failing case that was worked through the plan, and the plan was changed as stated. The Specification describes the design as it stands after these changes.

First reading
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After a pop, the next head's stamp and hash are still in an SRAM row that has not been read. A queue can then issue only every second cycle, or the pick takes a younger head.
     - serious
     - Two-entry head buffer per queue in flops, refilled by the read that the pick drives. The SRAM is written straight from the steering register, so the head buffer adds no cycle to the request path. The path was 6 cycles then, and is 7 since the decoders' stage 2 registers were added for the top's routed timing (Specification, request path).
     - ``issue_one_way`` and ``issue_all_ways`` runs
   * - R2
     - All four ports take beats on the same edges. If beats always win their bank, every bank pair is busy on alternate cycles and only half a line per cycle leaves.
     - serious
     - A beat that has waited a cycle wins its bank, otherwise the line read wins. A FIFO that holds three beats goes first, and a group is not launched while a FIFO holds a beat of it behind the head. The depth of four rests on these rules, a bounded model check and the testbench (Specification, Staging FIFO).
     - Same-parity beat pattern and one-group passes in the ``workload`` run, the ``one_group`` seeds, and the staging floods of the ``core_reset`` run
   * - R3
     - A filter that counts every queued write makes a read wait for writes younger than itself, without bound under a write stream to its hash, and with the wrong data when the line is the same.
     - serious
     - At enqueue a read notes the older writes of its hash and waits only for those.
     - ``ordering`` run, with a read ahead of a write stream to its hash and to its line
   * - R4
     - A core reset alone in mid-traffic drops returned credits and responses. Outstanding counts wrap below zero, a way never issues again and tags are stranded.
     - serious
     - The core reset is asserted only with the link layers' and the home agent's request state. Pools stop at their loaded value and counts at zero, each with a sticky error bit.
     - ``core_reset`` run in mid-traffic, and a credit over-return in ``credits_limits``
   * - R5
     - Pools loaded at the end of a core reset take reset values, because nothing is committed yet. Zero deadlocks and all ones overruns the link layer. Reloading at later commits overfills them.
     - serious
     - Pools load from the committed copy at the first commit after a core reset only. The lanes open once every partition reports ``credits_loaded``.
     - Power-up sequence and a commit with credits in use in ``core_reset``
   * - R6
     - A map commit lands between the two decode stages and sends a request to a target of another map, or a read reaches a new way ahead of an older write still queued at the old one.
     - serious
     - A map commit waits with the lanes closed until decoders, steering FIFOs and all queues are empty. Limits and throttle settings can change at any commit.
     - ``map_commit`` run during a write stream
   * - R7
     - The selector sees a stall of ``ha_cpl_ready`` one read late, so a line in flight has no place and is lost or sent twice, or reads run at half rate.
     - serious
     - The output stage has three places from the bank output, and a read is launched only while a place is free.
     - ``cpl_stall`` run, with the stall in each cycle after a selection
   * - R8
     - Four beat buses of about 270 wires cross every cut of the bank row, 1,080 wires against 984 usable M6 tracks over the banks before any other routing.
     - serious
     - A routing band of about 20 um on M2, M4 and M6 between partitions and banks, with M6 over the banks near half full. The die estimate grows to about 390 x 260 um.
     - Global route of the top with no overflow (not run yet)
   * - R9
     - The partition's IR run is fed over all its M6 pins, so the drop along M6 to the nearest M7 strap of the top is counted at neither level.
     - moderate
     - The partition's IR run is fed at the top's M7 strap crossings, and the strap pitch divides the offsets between partition origins.
     - Partition sign-off of P14 (signoff_p14; P13 read the same), fed at the 360 strap crossings of each rail, with M7 straps 5.4 um apart over the partition, each queue SRAM strapped on M5 and the M6 pins run to the outline: 0.26% on ``VDD`` and 0.24% on ``VSS``, within the partition's 0.8% (P12 on the earlier grids: 2.06%). Top sign-off of S53 on P13 and the current grid (so_s53), fed at 76 ``VDD`` and 65 ``VSS`` points no more than 50 um apart on its M9 stripes: 0.975% on ``VDD`` and 0.961% on ``VSS``, within the top's 2.2% (S51 on the earlier grid: 3.57% and 4.11%); both levels together 1.24% of the 3% per rail. Closed for IR drop; so_s53 fails on slack, electrical, clocks and DRC
   * - R10
     - The locked cell ceilings are twice the estimates, so a partition of up to twice the planned size passes the size check while the floorplan needs twice the area.
     - moderate
     - None to the lock, because the ceiling allows for synthesis settings, which can move the count by half. The estimates, ``WAYS`` and the 54% utilization hold the real size.
     - Cell counts by unit at each synthesis, recorded in runs/
   * - R11
     - Goals that read one run's figure let a directed run at 8 cycles hide behind a first run at 6, and a line rate of 950 allows a 5% loss.
     - moderate
     - Goals take the worst latency over the runs (at most 7) and a least issue rate and steady-window line rate of 990 per 1,000 cycles.
     - The goals in signoff
   * - R12
     - Partitions 1 and 2 stand 40 um apart over their whole height, but the keep-out fills only its lowest 40 um. The rest is a 40 um plain channel against the limit of 12 um.
     - moderate
     - A placement region above the keep-out holds the staging FIFOs and the tag state. Since S6 it holds the tag state alone.
     - Floorplan check in CI

Second reading
--------------

A second reading of the changed plan found six more cases.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Once a write and a later read of its line have both issued, the read can still overtake it, because CXL.mem keeps no order between Req and RwD.
     - serious
     - A write stays counted until its completion returns. The completion finds its way and bucket from the way and hash bits of the tag.
     - ``ordering`` run
   * - S2
     - A core reset reloads a configuration that was never committed, and a ring reset followed by a core reset loads the reset values of the credits.
     - serious
     - A committed flag per node, set by a completed commit and cleared by a write or a ring reset. The automatic reload runs only while it is set.
     - ``core_reset`` and ``ring_reset`` runs
   * - S3
     - With beats of several lines interleaved on one port, the staging FIFOs can overflow.
     - serious
     - The link layer keeps the two beats of a line consecutive on its port, write completions go to the tag state directly, and a sticky staging overflow bit records any violation.
     - ``workload`` run with all ports on one tag group
   * - S4
     - The map can switch while the last request is entering a partition queue.
     - serious
     - ``queues_empty`` describes the state after the edge, and it must be high for two cycles before the switch.
     - ``map_commit`` run
   * - S5
     - The age stamp does not fit the 64-bit entry, and a short stamp wraps while a request is still queued.
     - serious
     - A 14-bit stamp in the row with a 40-bit line address for a 46-bit physical space, the read note in a side store, and ages taken against the latest enqueued stamp. The response timer bounds the wait.
     - Throttle stall in ``credits_limits``, kept below the timer
   * - S6
     - With the staging FIFOs in the central gap, the band beside the gap carries six buses, not four.
     - moderate
     - Each port's staging FIFO is placed above its own partition, and only the tag state sits in the gap.
     - Global route of the top (not run yet)
