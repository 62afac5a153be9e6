Top-level request path: stage 2 registers across the bank row
==============================================================

Cause
-----

On the routed top S28, the worst setup path at SS runs from decoder 0's range register to the output register of port 1's steering FIFO. It leaves the decoders in the north strip, crosses the bank row and ends in the band above the partitions, with logic at both ends of the crossing: the target lookup before it and the FIFO's slot and output muxes after it. From ``build/kamenz_sched/reports/final_setup_paths.txt`` and ``final_slack.txt`` of S28:

.. code-block:: text

   Startpoint: u_decoder0.s1_range[2]_reg
   Endpoint: g_steer[1].u_fifo.request_inverted[0]_reg
                            2103.4   data arrival time
                            1671.9   data required time
                            -431.5   slack (VIOLATED)
   SS setup WNS -431.5 ps TNS -740862.2 ps, hold WNS -158.2 ps TNS -35215.4 ps

The same class of path was already the worst at S28's placement (``g_steer[2].u_fifo.request_inverted[66]_reg`` at -50.6 ps), and the top 20 paths of the ``clk`` group in the routed report all end in port 1's steering FIFO.

Fix
---

The request path measured 6 cycles against its limit of 7, so one register stage could be added. Each decoder now registers its port one-hot and its request (``s2_steer``, ``s2_request``, 72 flops per decoder) at the end of its second stage, and these registers drive the steering FIFOs with no logic between. The FIFOs are unchanged. Decode errors still leave from stage 1, because the completion buffer registers them itself. A request now reaches ``ll_req`` at edge 7.

The room check behind ``ha_reqN_ready`` was derived again (Specification, Steering FIFO). Eight requests can now arrive after the check instead of six. The two in the stage 2 registers know their port, so the lanes count them against that port alone, and the FIFO keeps its 8 places with the former margin at full rate. While rewriting the check, the decode-stage term was found to add the two busy bits as one 2-bit number, so a busy decoder 1 counted twice. The check now adds each bit once, as the former derivation assumed. Node 0's drain also waits for the stage 2 registers to be empty (``decode_steer == 0`` in ``top_idle``).

The testbench's pick timing took a request at its queue head 6 edges after acceptance, so every run failed on the changed RTL (``port 0 issued nothing at edge 465 although read tag 0 of way 0 was ready``). It now uses 7 edges. The latency check keeps its bound of 7 cycles.

Bench and mutants
-----------------

``signoff run signoff/kamenz_sched.toml --only lock,design,bench,coverage,size --out build/so_request`` on commit d98870b:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  bench        16 of 16 items passed, 89 s
   PASS  coverage     3 of 3 items passed, 95 s
   figures: bench_req_latency_cycles=7 bench_line_latency_cycles=7 bench_issue_per_kcycle=1000 bench_lines_per_kcycle=998 synth_cells=59342

The same run on commit 3e3ccac, after a comment change in the decoder, gave the same verdicts and figures. Coverage reads 99.5% of lines and 99.3% of branches, and the size check counts 53,913 logic cells (53,705 before). Run by hand on both RTL versions, the twelve runs with their default seeds give a request latency of 6 before and 7 after, and ``workload`` gives 999 and 998 lines per 1,000 cycles. Over seeds 0 to 30, ``workload`` gives 997 to 1,000 on the new RTL. Seed 18, which gave 988 before, gives 999.

``python3 scripts/rtl_mutants.py --threads 4`` on commit d98870b, with every substitution still matching once:

.. code-block:: text

   25 killed, 1 proved equivalent, 0 survived, 0 not judged of 26, in 25 min 23 s
   rtl_mutants: PASS: 25 of 26 mutants killed, 1 proved equivalent

Four mutants now fail first in another run or with another message (``decoder_odd_weight``, ``steer_lane_order``, ``stage_slot_reset``, ``select_row_255``), and the testbench guide lists them as they are. No mutant of the list covers the new terms themselves (see Trial mutants of the new terms).

Placement (S32)
---------------

S32 is ``make -o port-views place LEVEL=kamenz_sched THREADS=4`` on commit 36ad769, with the partition's final views of P8 copied from the main build. ``-o port-views`` is needed because the partition's synthesis stamp hashes every file in ``rtl/``, so a change of the top's RTL alone would rebuild the partition. The partition's own RTL did not change.

.. code-block:: text

   place_detail: worst slack max 2.83
   place_detail: tns max 0.00
   place_detail: worst slack min -79.07
   place_detail: cells 72710, cell area 11439.9 um2
   utilization 57.3% of 129250.6 um2
   SLVT 9.1% of cells

The paths were then read on S28's and S32's placed databases with a script kept outside the repository, at SS with ideal clocks, first with the platform's wire RC and then with the signal wire resistance and capacitance raised 1.5 times as in the repair ECO. No repair ran at the raised RC, so weak drivers on long nets show large slews there.

=========================================  ==========  ==========  ===========  ===========
Worst slack (ps)                           S28, x 1.0  S32, x 1.0  S28, x 1.5   S32, x 1.5
=========================================  ==========  ==========  ===========  ===========
Whole design                               -50.6       +2.8        -371.6       -555.9
Total negative slack (ns)                  -9.8        0           -879.5       -520.0
Decoders to steering FIFOs                 -50.6       +457.0      -299.4       +307.5
Stage 1 to the stage 2 registers           none        +148.9      none         -38.3
Decoders to the completion buffer          +294.7      +3.5        +177.9       -266.0
Steering FIFOs to the ready registers      +518.7      +399.6      +402.3       +281.9
=========================================  ==========  ==========  ===========  ===========

The decoder-to-FIFO paths gain 500 to 600 ps. The worst slack at the raised RC is no longer in the request path. On S32 it is the reset input into the line selector (``rst_n`` to ``u_cpl_buffer.u_select.g_group[2].start[4]_reg``, -555.9 ps, through the reset synchronizer's test bypass and the reset tree), and in the ``clk`` group a bank's write data (``g_bank[7]`` ``wd_in[81]``, -296.1 ps). On S28 at the raised RC the same reset class read -171.7 ps. These paths moved with the placement and were not traced further.

Where the registers went
~~~~~~~~~~~~~~~~~~~~~~~~

The bank row spans y = 165 to 249 um. Of the 144 stage 2 registers, 106 stand north of it beside the decoders. The other 38 stand south of it:

- the 28 stamp bits (``s2_request[63:50]`` of both decoders), with their stage 1 registers, in the upper half of the gap above the keep-out (x = 200 to 218 um, y = 112 to 138 um). Both are registers with no logic between, so the crossing from the age counter stays register to register;
- bit 66 of the request (a way bit) and all eight steer bits, in the band at x = 188 to 195 um, y = 149 to 152 um, with the last gates of the target lookup.

The steer registers are in the wrong place. Most of their loads are in the FIFOs' write logic (for lane 0, the select of the 68-bit lane mux) and only a few in the north, and the top is placed by wire length alone, so the placer pulls them south with the last gates of the lookup. The lookup then crosses the bank row before the register, and the path into it reads +148.9 ps, or -38.3 ps at the raised RC. The decode error is taken from the same lookup, so its path to ``u_cpl_buffer.error_seen`` crosses the bank row twice and falls from +294.7 to +3.5 ps. Part of the lookup also stands beside the map copy of node 0 in the west (the ``targets`` select of 640 map bits), about 100 um from the rest of the decoder in both placements.

Placement hints (trials S33 and S34, not committed)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two hints were tried in copies of ``flow/kamenz_sched/place_global.tcl`` kept outside the repository. Each wraps ``global_placement`` so that the 144 stage 2 registers stand FIRM in the rows just above the bank row, at a pitch of 2 um, while the placer runs, and are set back to PLACED for legalization. Detailed placement (``flow/place_detail.tcl``) ran unchanged.

- S33 holds all of them from the middle of the die outwards.
- S34 places the whole design once, then holds each decoder's registers around the mean x of that decoder's registers north of the banks (148.6 and 153.1 um), and places the whole design again. Its global placement stage took 8.3 minutes, against 4.5 for S32 and 7.2 for S33, on a machine under varying load.

.. code-block:: text

   place_global: decoder 0, 72 cells north of the banks, mean x 148.6 um
   place_global: decoder 1, 72 cells north of the banks, mean x 153.1 um
   place_global: held 144 transport registers above y = 249.0 um
   place_detail: worst slack max 0.56
   place_detail: tns max 0.00
   place_detail: cells 72845, cell area 11422.0 um2

=========================================  ======  ======  ======  =======  =======  =======
Worst slack (ps)                           S32     S33     S34     S32      S33      S34
                                           x 1.0   x 1.0   x 1.0   x 1.5    x 1.5    x 1.5
=========================================  ======  ======  ======  =======  =======  =======
Whole design                               +2.8    +1.0    +0.6    -555.9   -594.3   -527.0
Total negative slack (ns)                  0       0       0       -520.0   -507.4   -575.5
Decoders to steering FIFOs                 +457.0  +283.0  +311.8  +307.5   +47.9    +144.9
Stage 1 to the stage 2 registers           +148.9  +74.2   +150.6  -38.3    -176.2   -88.1
Decoders to the completion buffer          +3.5    +87.5   +69.7   -266.0   -119.2   -160.1
Stage 2 registers to node 0's copy gate    +399.6  +201.3  +218.1  +272.7   -41.5    -14.8
=========================================  ======  ======  ======  =======  =======  =======

Both hints keep every stage 2 register north of the bank row and give the decode error path back 66 to 84 ps at the platform RC. Neither improves the path into the registers, because part of the lookup stands beside node 0's map copy in the west in every placement, and the registers' path through ``top_idle`` to the copy gate of node 0 grows. S33's fixed block at the middle of the die is 60 um east of the decoders and costs 75 ps on the path into the registers. The hint that is proposed is S34's, since it keeps the path into the registers as it was at the platform RC (50 ps worse at the raised RC) and recovers most of the error path, but no placement tried here clears the raised-RC estimate for these paths without a repair at that RC.

Trial mutants of the new terms
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two mutants of the new terms were judged with ``scripts/rtl_mutants.py`` from a list kept outside the repository, on the RTL of commit d98870b:

=========================  ============================================================  ==========================================
Mutant                     Change                                                        Result
=========================  ============================================================  ==========================================
``lanes_transport_room``   ``port_load`` leaves out ``decode_steer`` of its port         killed by ``issue_one_way`` (younger read picked ahead of an older ready one)
``sched_idle_transport``   ``top_idle`` leaves out ``decode_steer == 8'd0``              survived all twelve runs
=========================  ============================================================  ==========================================

The survivor is not equivalent by the following reasoning, which no run has checked. With it, node 0 can give permit while a request stands in a stage 2 register and everything behind it is empty, for instance a lone write taken at the last edge at which ready was high. That write then enters its queue under the old map after the copy, and a read of its line that the new map sends to another way can issue before the write completes. No run sends a request in the last ready cycle before a drain on an otherwise idle block. A mutant of the decode stage's own term in ``top_idle`` was not tried. The test belongs to the testbench's author and was not written here, so neither mutant was added to the list.

Open
----

- Nothing after placement was run: no tree, route or extraction, so the routed slack of the request path is not known. The estimates rest on ideal clocks. The routed S28 path also lost about 140 ps to the early clock of the steering FIFO's output gate, which this change does not touch.
- The request path now meets its limit of 7 cycles with no spare cycle. A request that waits for its way's SRAM read port takes 8 cycles, which the Interface counts as contention.
- The fix of the design review's R1 says that the request path stays at 6 cycles. This change alters the pipeline, and it has not been through a design review.
- In S32 the steer registers are placed south of the bank row, and the path into them and the decode error path lose most of their margin at the raised wire RC. The proposed hint (S34) is not committed.
- The drain term of the stage 2 registers in ``top_idle`` is not covered by any testbench run (the surviving trial mutant above).
- ``scripts/four_state.sh`` passed on the new RTL (71 outputs known in 494 samples over 400 cycles). The scan shift simulation was not run, since no netlist past placement was built.
- The worst slack at the raised RC is worse than S28's in the reset and completion buffer paths (-555.9 against -371.6 ps), while the total is better (-520.0 against -879.5 ns).
