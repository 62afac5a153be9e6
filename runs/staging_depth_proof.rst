Staging depth, induction with invariants
========================================

The depth of four still rests on a bounded check. This work adds a third task, ``induct``, to ``scripts/staging_depth.sh``: k-induction on ``smtbmc yices`` over the same harness, with invariants on the staging FIFOs, the arbiters and the line reads. The base case passes, but the induction step does not close, so nothing beyond the bounded check is proved.

Argument
--------

A port gives at most one response in two cycles, so a FIFO gains at most one beat in two cycles and can take a beat only after a cycle without one. The launch rule admits a read only when each bank of the group has one request at most and no FIFO holds a beat of the group behind its head, and the selector never launches a group twice in a row. A line read therefore meets only a head that was loaded from the link in the cycle before, and never a head that has waited or that has a beat behind it.

A FIFO reaches three beats only when it holds two, takes a beat and loses its bank in the same cycle. In the next cycle it cannot take a beat, it is crowded, and its head is not blocked by a read. If it is the only crowded FIFO at its bank, its head is written and it is back to two beats. Three beats then last exactly one cycle, four never occur, and a beat never finds a full FIFO. If these invariants hold, a FIFO that is full at three beats never refuses a beat either, because no FIFO takes a beat while it holds three.

The chain needs one more step: no two FIFOs may be crowded at once. That holds if, in every cycle, at most one FIFO that holds two beats and is free to take a third loses its bank. This step carries the rate argument (four ports at one beat in four cycles per bank against one write per cycle), and it is the one that the induction cannot show.

Invariants
----------

The invariants are assertions in ``tb/staging_depth/staging_depth.sv`` under ``INVARIANTS``. They read the buffer's internal state through probe wires, which ``tb/staging_depth/probes.ys`` ties to the flattened design, because Yosys reads no hierarchical references. The script fails if any probe is left undriven. The only assumptions are the existing link-layer rules and the free selector's launch rule.

=============================================================  =========================================
Invariant (each FIFO unless noted)                             Status
=============================================================  =========================================
``head_valid`` is set exactly when the count is not zero       proved alone by PDR
``crowded`` is set exactly when the count is three or more     proved alone by PDR
A waited head is valid, and two beats or more mean waited      proved alone by PDR
A head that has not waited arrived in the cycle before         proved alone by PDR
The slot pointers agree with the count, modulo 3               proved alone by PDR
The head's bank is one-hot                                     proved alone by PDR for three ports
A line read meets only a fresh head in a FIFO of one beat      proved alone by PDR
The held beats follow the link rules and the port's open read  holds 16 cycles from reset
The sticky overflow bit is clear                               holds 16 cycles from reset
The count is at most three                                     holds 16 cycles from reset
Three beats only in the cycle after a push, and then written   holds 16 cycles from reset
At most one FIFO is crowded (all ports)                        holds 16 cycles from reset
At most one FIFO that could take a third beat loses its bank   holds 16 cycles, fails the induction step
=============================================================  =========================================

The PDR entries come from a scratch run of ``abc pdr`` on a first version of the harness with the same expressions, stopped by hand after 20 minutes, which proved these outputs one by one in frames 7 to 11. The 16-cycle entries come from ``INVARIANTS=1 TASK=bmc``.

Runs
----

===================================================================  ============================================  =====
Command                                                              Result                                        Time
===================================================================  ============================================  =====
``TASK=bmc scripts/staging_depth.sh``, before the change             PASS, 16 cycles                               241 s
``TASK=bmc scripts/staging_depth.sh``                                PASS, 16 cycles                               230 s
``INVARIANTS=1 TASK=bmc scripts/staging_depth.sh``                   PASS, every invariant holds 16 cycles         391 s
``TASK=induct scripts/staging_depth.sh`` (k = 10)                    FAIL, base case passes, induction step fails  37 s
``TASK=induct DEPTH=8 scripts/staging_depth.sh``                     FAIL, base case passes, induction step fails  23 s
``MUTANT=full_at_three TASK=induct scripts/staging_depth.sh``        FAIL, the same as on ``rtl/``                 43 s
``MUTANT=no_crowded_priority TASK=induct scripts/staging_depth.sh``  FAIL, counterexample from reset in step 8     15 s
``sh tests/cases/staging_depth_cases.sh``                            both bad inputs fail as they must, exit 0     25 s
===================================================================  ============================================  =====

Times are SBY's elapsed time, except for the last row, which is the whole script. The depth of 10 is chosen so that the base case reaches step 8, where the bad input below fails.

Bad input
---------

``MUTANT=no_crowded_priority`` removes the priority for a FIFO of three beats from a copy of ``kamenz_bank_arbiter.v`` in the build folder. The base case finds a trace from reset in which port 3 holds three beats and loses bank 7 to a waited single beat of port 2, and fails on the assertion that a head of three beats is written:

.. code-block:: text

   engine_0.basecase: ##   0:00:19  Assert failed in staging_depth: staging_depth.sv:192.25-192.46
   summary: engine_0 (smtbmc yices) returned FAIL for basecase
   staging_depth: FAIL, task induct found a counterexample from reset

``MUTANT=full_at_three`` is the depth of three. It cannot serve as the bad input, because it gives the same result as the real RTL, as the earlier bounded check of 16 cycles did ("Completion line rate at seed 18, staging depth and the head gate enable").

Open
----

The induction step fails on a loop that no reset sequence reaches. All four FIFOs work on tag group 2 (banks 4 and 5) with eight or nine beats between them, counts such as 1, 2, 3 and 2, which the per-FIFO rules allow. The loop keeps its shape for ten cycles without a refusal, and then ports 0 and 3, each holding two beats and free to take a third, both lose bank 5 to port 2's single waited beat:

.. code-block:: text

   engine_0.induction: ##   0:00:27  Assert failed in staging_depth: staging_depth.sv:205.13-205.76
   summary: engine_0 (smtbmc yices) returned FAIL for induction
   staging_depth: FAIL, the induction step fails at depth 10, so nothing is proved

Bounds on the beats of one group were tried in a scratch harness: at most five beats for one bank, and a weight per group of two per beat less one for a beat that arrived in the cycle before, at most 12. They remove this loop, but k = 10 then fails on a bank with a crowded head, a second FIFO of two beats and a new beat (29 minutes). The invariants were chosen with an exhaustive enumeration of a C model of the three units reduced to one and two tag groups (86,356 and 20,859,192 states, 20 and 30 cycles deep). In that model no FIFO holds four beats or takes a beat while holding three, no two FIFOs are crowded at once, and without the priority for three beats a beat is refused 15 cycles after reset. The model is not kept and proves nothing about the RTL.

The next step is an invariant that ties each FIFO's count and arrival phase to the round-robin pointer of its head's bank. A waited head loses at most once to each other port before the pointer passes it, and otherwise only to a crowded head. A ghost counter of the cycles that each head has waited would let that bound be stated and proved, and a bound on the wait gives the bound on the count directly.
