Top-level drain: a write in a stage 2 register at permit
=========================================================

Cause
-----

Node 0 gives permit for a map commit only when the lanes, the decoders with their stage 2 registers and the steering FIFOs are empty and every partition's ``queues_empty`` has been high for two cycles (Specification, Map commit). The trial mutant ``sched_idle_transport`` removes the stage 2 term from ``top_idle`` in ``rtl/kamenz_sched.v``:

.. code-block:: text

   old  && (decode_steer == 8'd0) && (steer_used == 16'd0);
   new  && (steer_used == 16'd0);

It survived all twelve testbench runs ("Top-level request path: stage 2 registers across the bank row", Trial mutants of the new terms). With it, a lone write taken at the last edge at which ``ha_reqN_ready`` is high stands in a stage 2 register three edges later, while the lanes, the decode stage, the FIFOs and the queues are empty. Node 0 then gives permit and copies the map, and the write reaches its queue at the old way after the copy. A read of its line taken after the drain is decoded with the new map and can issue at another way before the write completes. No run sent a request in that cycle on an otherwise idle block.

Check
-----

``map_commit`` now has drain trials between its write stream and its busy-write case. Node 0 commits map variants 1 and 0 in turn. Both send line 0x2a4 to different ports and ways (port 1 way 2 and port 2 way 3). In each trial the bench drives the commit message and counts ``clk`` cycles from that ring edge. At a chosen cycle it queues a write to the line and a read of the line behind it. A request taken before ``ha_req0_ready`` or ``ha_req1_ready`` falls must follow the old map, and one taken after must follow the new map. The write counts as taken at the last ready edge when the lanes are low right after the edge that took it. The device delays write completions by 40 to 60 cycles in this phase, so a read that overtakes the write is caught by the existing order check ("issued before the completion of older write"). The expected outcome comes from the Map commit section alone. The bench cannot see permit or the copy.

The first trial sends the write late, 30 cycles after the commit message, to measure where the lanes close. After that, each trial moves the write one cycle towards the last ready edge, or keeps it there. Even trials use lane 0 through the home agent's queue. Odd trials give the write to lane 1 with lane 0 idle, because the queue always fills lane 0 first, so decoder 1 would otherwise never hold the write alone. The run fails unless the write lands on the last ready edge twice on each lane within 40 trials.

Results
-------

The bench was built and run as follows. The mutant runs used a scratch copy of ``rtl/`` with the substitution applied, and the same bench.

.. code-block:: sh

   verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3 --top-module kamenz_sched_tb \
       --Mdir build/tb_new -o sim tb/kamenz_sched_tb.sv rtl/*.v rtl/macros/*.v
   build/tb_new/sim +test=map_commit +period_ns=1.176
   for seed in $(seq 0 10); do build/tb_new/sim +test=map_commit +period_ns=1.176 +seed=$seed; done

On the committed RTL, with the default seed (5920):

.. code-block:: text

   [2338] drain trial 0: write sent on lane 0 at step 30, lanes closed at step 12, write taken after the drain
   [2640] drain trial 1: write sent on lane 1 at step 10, lanes closed at step 12, write taken at the last ready edge
   [2640] drain trial 1: write taken at edge 2494 and completed at edge 2560, read issued at edge 2572
   ...
   [3503] drain trial 4: write taken at edge 3361 and completed at edge 3419, read issued at edge 3431
   BENCH PASS

On ``sched_idle_transport``:

.. code-block:: text

   [2601] drain trial 1: write taken at edge 2494 and completed at edge 2560, read issued at edge 2506
   BENCH FAIL: cycle 2771: tag 605 ( read) issued before the completion of older write tag 604 to line 0000000002a4
   ...
   BENCH FAIL: 4 errors

On the RTL the read issues 12 edges after the write completes, 7 of them in the request path. On the mutant it issues 12 edges after the write was taken.

Two further scratch copies checked one decoder each, to show that both lanes are needed (``decode_steer[3:0] == 4'd0`` or ``decode_steer[7:4] == 4'd0`` in place of ``decode_steer == 8'd0``).

============================================  =========================  ==============================================
RTL                                           Default seed, seeds 0-10   Failures per run
============================================  =========================  ==============================================
Committed                                     12 of 12 pass              none, 4 of 5 trials at the last ready edge
``sched_idle_transport``                      12 of 12 fail              4, every trial at the last ready edge
Decoder 0 checked alone                       12 of 12 fail              2, the lane 1 trials
Decoder 1 checked alone                       12 of 12 fail              2, the lane 0 trials
============================================  =========================  ==============================================

In a first version of the check the odd trials put a read of another line on lane 0 beside the write on lane 1. The copy that checks decoder 0 alone then passed at every seed, because the read in decoder 0's stage 2 held permit back for the same cycle.

The other eleven runs still pass with their default seeds on the committed RTL. ``map_commit`` grows from 2,512 to 3,992 cycles at the default seed, far below the 30,000-cycle watchdog.

Two more scratch copies removed the other terms of ``top_idle`` and ran all twelve runs with their default seeds. Each failed ``map_commit`` only. Without ``decode_busy == 2'd0`` the read again passed the write (cycle 2506). Without ``!lane0_valid && !lane1_valid`` the write taken at the last ready edge was decoded with the new map (``tag 602 address 0000000002a4 issued on port 2 way 3, expected port 1 way 2``).

Mutants
-------

Both trial mutants of the stage 2 change are in the mutant list now: ``lanes_transport_room`` (the room check without the stage 2 requests) and ``sched_idle_transport``. You run the list with ``python3 scripts/rtl_mutants.py --threads 3``. On commit 341293e it gave:

.. code-block:: text

   lanes_transport_room   kamenz_request_lanes.v     killed     issue_one_way      54s  BENCH FAIL: cycle 724: port 0 picked tag 72 (age 1251) ahead of older ready  read tag 64 (age 1235, way 1)
   sched_idle_transport   kamenz_sched.v             killed     map_commit         58s  BENCH FAIL: cycle 2507: tag 603 ( read) issued before the completion of older write tag 602 to line 0000000002a4
   27 killed, 1 proved equivalent, 0 survived, 0 not judged of 28, in 31 min 7 s
   rtl_mutants: PASS: 27 of 28 mutants killed, 1 proved equivalent

Every other mutant fails in the same run as before.

Sign-off
--------

``signoff run signoff/kamenz_sched.toml -j 3 --only lock,design,bench,coverage --out build/so_bench`` on commit 341293e:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 86 s
   PASS  coverage     3 of 3 items passed, 91 s
   figures: bench_req_latency_cycles=7 bench_line_latency_cycles=7 bench_issue_per_kcycle=1000 bench_lines_per_kcycle=998
   SIGNOFF PARTIAL kamenz_sched (not signed off): 4 passed; not run: mutants, gatesim, size, ...

Coverage reads 99.5% of lines (604 of 607) and 99.3% of branches (271 of 273). The three lines left uncovered are lines 57 to 59 of ``kamenz_commit_ring.v``.

Open
----

- The trials cover a write at the last ready edge followed by a read. A read at that edge followed by a write to its line was not tried, because the home agent does not send such a write while the read is outstanding.
- The rule that no request is decoded with two maps is not observed directly. With this RTL a request in a stage 2 register was decoded entirely with the old map, so the mutant shows up only as the broken order.
- The two scratch mutants of the other ``top_idle`` terms are not in the mutant list, so the stand-in does not judge them.
- No run before ``map_commit`` fails on ``sched_idle_transport``, and the two mutants above fail ``map_commit`` alone. The drain therefore rests on the drain trials of this one run.
- The failure for too few trials at the last ready edge was never seen, because every seed tried placed the write at step 10 from the second trial on.
