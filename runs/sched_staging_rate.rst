Completion line rate at seed 18, staging depth and the head gate enable
=======================================================================

These runs are on the RTL alone. After the staging change, the testbench run ``workload`` measured 988 lines per 1,000 cycles at seed 18, below the limit of 990, while seeds 0 to 30 otherwise gave 997 to 1,000. The depth of four rested on the testbench and a bounded check of 16 cycles whose harness was not kept, and on the routed top (S28 and its repair ECO) the enable of each staging FIFO's head clock gate missed setup by about 230 ps.

Line rate
---------

``scripts/bench_seeds.sh`` was written first and run on the RTL as it stood. It fails there as it must:

.. code-block:: text

   $ OUT=build/bench_seeds_unfixed scripts/bench_seeds.sh
   bench_seeds: building the bench on rtl/ in build/bench_seeds_unfixed/obj
   bench_seeds: built in 47 s
   ...
   18     pass       pass       988
   ...
   bench_seeds: lowest lines_per_kcycle 988 over seeds 0 to 30, in 103 s
   bench_seeds: workload seed 18 gives 988 lines per 1,000 cycles, under 990
   bench_seeds: FAIL, 1 misses

Seed 18 was then traced in a scratch copy of the RTL with a line per cycle from the completion buffer. The window (cycles 658 to 1,658) has 12 cycles in which no read is launched. Only one of them comes from the stricter launch rule: in cycle 1,532 group 3 is the only candidate and is held back because port 0 holds a beat of group 3 behind its head. From cycle 1,542 on, the selector then loses one cycle in every 12:

.. code-block:: text

   cycle  candidates  banks with two beats  launched  ready rows by group
    1549  0,1,2       -                     0         2,2,1,2
    1550  1,2         3                     2         2,2,1,1
    1551  0,1,3       -                     3         1,2,2,1
    1552  0,1,2       4                     0         1,3,1,1
    1553  1,2         -                     1         2,4,1,0
    1554  2           5                     none      1,4,1,0
    1555  0,1,2       -                     2         1,3,1,1

The round robin after the last group serves group 1, whose ready rows pile up, in cycle 1,553. In cycle 1,554 group 2 is the only candidate and two new beats ask for bank 5, so the launch rule holds it back, while group 1 cannot launch twice in a row. With one line arriving per cycle the lost cycle is never made up, and the pattern repeats with the tags that come back. The former launch rule avoided the pattern at this seed by chance, because it did not lose cycle 1,532. Taking the behind-the-head term out of the launch rule (in a scratch copy) gives 999 at seed 18 but lets the third staging flood of ``core_reset`` overflow, and a sweep that finds rows below its pointer at once gives 997 at seed 18 but only 990 at seed 24, where the same kind of pattern appears.

The fix is in the line selector alone. It launches the eligible group that launched least recently, which leaves a backlogged group for the cycles in which the others are held off (Specification, Line path). The launch rule, the arbiters and the staging FIFOs are unchanged. Counted over the 31 windows of seeds 0 to 30, cycles without a launch fell from 60 (31 with no candidate, 20 held off by two beats at a bank, 9 by a beat behind a head) to 41.

=============================================  ==============  ==============
Figure                                         Before          After
=============================================  ==============  ==============
``lines_per_kcycle``, seed 18                  988             998
``lines_per_kcycle``, default seed             999             1,000
``lines_per_kcycle``, seeds 0 to 30            988 to 1,000    997 to 1,000
``one_group``, seeds 0 to 30                   pass            pass
Line latency, uncontended                      7               7
Cells of the completion buffer                 42,945          42,933
=============================================  ==============  ==============

The cell counts come from the top's synthesis (``flow/synth.tcl``), before from the main build and after on this RTL. On the fixed RTL ``scripts/bench_seeds.sh`` passes in 114 s on three threads, so ``make ci`` now runs it. Its bad case, ``tests/cases/bench_seeds_cases.sh``, puts the round robin back and fails at seed 18 with 988, as it must (54 s).

Staging depth
-------------

``scripts/staging_depth.sh`` runs the harness in ``tb/staging_depth/`` on ``kamenz_cpl_buffer.v``, ``kamenz_stage_fifo.v`` and ``kamenz_bank_arbiter.v`` as they are. The tag state, the banks and the output stage are stubs, and the line selector is free: it may launch any group that the launch rule leaves open, except the group that it launched in the cycle before, which the real selector cannot launch either. Every response input keeps the link-layer rules (one response in two cycles, beat 1 as the next response after beat 0, in the same tag group) and is otherwise free. The assertion is that the completion buffer's staging overflow output, which node 0 ``STATUS`` reports, stays clear after reset. The clock gates are replaced by flop enables before the solver sees the model (``tb/staging_depth/ungate.py``), which halves the number of solver steps against the latch model.

==================================================  =================================================  ==========
Run                                                 Result                                             Time
==================================================  =================================================  ==========
PDR (``abc pdr``), latch model                      no verdict, stopped by hand                        10 min
PDR (``abc pdr``), enable model                     no verdict, stopped by its time limit              20 min
PDR, enable model, ``scripts/staging_depth.sh``     no verdict, stopped by its time limit              30 min
PDR, the same, ``TIMEOUT=10800`` on 251d6ce         no verdict, stopped by its time limit              3 h
Bounded check (``abc bmc3``), 16 cycles             no overflow                                        214 s
Bounded check, 24 cycles, stopped by its limit      no overflow in the first 20 cycles                 50 min
Former rules, bounded check                         overflow bit set in the 13th cycle                 6 s
Arbiter without the priority for three beats        no overflow in 16 cycles                           70 s
FIFO full at three beats                            no overflow in 16 cycles                           778 s
Launch rule without the term for a behind beat      no overflow in 18 cycles (latch model)             15 min
==================================================  =================================================  ==========

The depth of four is therefore still not proved. PDR did not converge, and the bounded check reached 20 cycles from reset in 50 minutes, with each further cycle taking about twice as long as the one before. Within 16 cycles the check cannot tell a depth of four from three, and taking out the priority for three beats or the term for a behind beat does not change its result. The testbench's legal traffic cannot tell them apart either (``one_group`` passes with seeds 0 to 30 without the behind term, in a scratch copy), so all three rest on the staging floods of ``core_reset``, which break the link-layer rules on purpose. ``tests/cases/staging_depth_cases.sh`` applies the former rules with ``tests/cases/staging_depth_former_rules.sed`` and expects the bounded check to fail with a counterexample, which it does.

Head gate enable
----------------

The enable of a head gate is ``((used == 0) && beat_valid) || pop``, and ``pop`` is the OR of the eight bank grants of its port. It cannot be computed a cycle earlier and taken from a register without a change of behaviour. The grant in a cycle depends on the heads loaded at the edge that starts it, on their waited and crowded flags and on the line read launched in the cycle before. A registered enable would therefore need the arbitration of the cycle before, the launch decision and a second arbitration of the predicted heads in one cycle, which is deeper than the path that misses now. Holding the grant for a cycle would add a cycle to the line latency, which is at its limit of 7. Loading the head in more cycles does not help either, because a head that is not written must keep its value, and the select of that hold would move the late grant onto a mux in front of 273 flops. The RTL is therefore left as it is, and the clock tree must give each head gate a short subtree (Specification, Staging FIFO).

Checks on the final RTL
-----------------------

The RTL of commit 40c40bb (the selector change), which the later commits do not touch, was checked as follows. The mutant runs after the miter change use the output hold proof of commit 9140e49.

==============================================================================================  ========================================================================
Command                                                                                         Result
==============================================================================================  ========================================================================
``signoff run signoff/kamenz_sched.toml --only lock,design,bench,coverage,size``                SIGNOFF PARTIAL, all five checks pass
``scripts/bench_seeds.sh``                                                                      PASS, 997 to 1,000 lines per 1,000 cycles, one_group passes, 114 s
``sh tests/cases/bench_seeds_cases.sh``                                                         fails at seed 18 with 988, as it must
``python3 scripts/rtl_mutants.py --threads 2``, first run                                       25 killed, ``output_hold_group`` not judged (28 min 24 s)
``python3 scripts/rtl_mutants.py --only output_hold_group`` with the strict order in the miter  proved equivalent in 217 s, all twelve runs pass
``python3 scripts/rtl_mutants.py --threads 2``, after the miter change                          PASS, 25 killed and 1 proved equivalent (36 min 15 s)
``python3 scripts/rtl_mutants.py tests/cases/mutants_top_proof_bad/mutants.txt``                not judged, exit 1, as it must
``python3 scripts/rtl_mutants.py tests/cases/mutants_top_bad/mutants.txt``                      ERROR before any build, exit 1, as it must
``TASK=bmc scripts/staging_depth.sh``                                                           PASS, 16 cycles, 214 s
``TASK=prove TIMEOUT=1800 scripts/staging_depth.sh``                                            FAIL, no verdict after 1,800 s, as a time-out must
``sh tests/cases/staging_depth_cases.sh``                                                       counterexample on the former rules, as it must (6 s)
==============================================================================================  ========================================================================

The sign-off run prints these figures and items:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 195 s
   PASS  coverage     3 of 3 items passed, 200 s
   figures: bench_req_latency_cycles=6 bench_line_latency_cycles=7 bench_issue_per_kcycle=1000 bench_lines_per_kcycle=1000 synth_cells=59300
   lines     99.506 % (at least 90), 604 of 607 covered
   branches  99.273 % (at least 90), 273 of 275 covered
   cells     53845 cells (at most 1.62e+05), buffers and ties aside; 108000 planned

``size`` needs a synthesized netlist and the partition's Liberty view. The netlist was synthesized from this RTL with ``flow/synth.tcl`` (33 s) into this work's own build folder, on the partition's views of the main build, which were read through a link and not rebuilt. The 53,845 logic cells compare with 53,705 on the staging change. In the synthesis statistics the completion buffer, the only unit that changed, has 12 cells fewer than in the main build's netlist, and the two decoders, whose RTL did not change, have 130 more.

Not run or not checked
----------------------

- ``make ci`` was not run as a whole. The new step runs ``scripts/bench_seeds.sh``, which passed on its own.
- No layout was run on the changed RTL, so the selector's new order register and pick are not yet timed. They add 7 flops in synthesis and replace the round robin's four-way search by a comparison of each eligible group with the other three.
- The head gate's setup miss stays, for the clock tree to solve.
- The depth of four is not proved, and the bounded check cannot kill a depth of three, so ``staging_depth`` stays in ``signoff/pending``.
