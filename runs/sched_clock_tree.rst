Top-level clock tree and bounded repair
=======================================

The top's clock tree and repair were tried on a placement made while the partition was still in detailed routing. Its views came from the partition's global route, by the commands that ``make views LEVEL=kamenz_port PORT_VIEW_SOURCE=global`` runs. Their mean clock arrivals at the partition's registers are 288.5 ps for ``clk`` and 121.2 ps for ``ring_clk`` at SS. Run S16 is ``make place LEVEL=kamenz_sched`` on those views in a second worktree at commit a22fd5b, with six threads. It placed 73,172 cells (11,443.6 um\ :sup:`2`, 61.2% of the core, SLVT 10.5%) at -45.8 ps of setup with ideal clocks, the same worst path as S15.

The partition's views from its placed database serve placement, but not the top's tree. Their clock pins carry the load of every register clock pin of the partition, since no tree is built there yet. A first trial on them put each partition pin about 1,100 ps behind the clock port, and the loop that matches the partitions' registers to the top's delayed each side in turn without converging.

Leaf balancing (S17)
--------------------

S17 is ``make cts LEVEL=kamenz_sched`` on S16, with the top's wrapper as in ``flow/kamenz_sched/cts.tcl`` (tree for the top's registers, leaves balanced to the latest one, gates first, partitions fed by buffer chains and matched to the top's registers, banks beside the nearest ungated register leaf) and the bounded repair of ``flow/kamenz_sched/repair.tcl``. The matching loop ended with the top's registers at a mean of 741.8 ps at SS and the partitions' registers at 729.2 to 742.3 ps.

.. code-block:: text

   cts_before_repair: SS setup WNS -279.7 ps TNS -86304.6 ps, hold WNS -102.4 ps TNS -76386.8 ps
   cts_before_repair: FF setup WNS 265.3 ps TNS 0.0 ps, hold WNS -71.1 ps TNS -103126.8 ps

Setup repair, bounded at 300 moves, took the worst slack from -279.7 to -115.6 ps and the failing endpoints from 2,001 to 93. It swapped the Vt of 1,002 cells. The worst endpoint stayed a staging FIFO's head-gate enable. Hold repair then found 9,478 failing endpoints, most of them scan shift paths into the staging slots and the steering entries, and stopped at its cap of 5% of the instances in buffers:

.. code-block:: text

   [INFO RSZ-0046] Found 9478 endpoints with hold violations.
       final |       0 |    4225 |            0 |    +0.4% | -82.358 | -55192.066 | u_cpl_buffer.g_port[3].u_stage.read_slot[1]_reg/SI
   [ERROR RSZ-0060] Max buffer count reached.

The cap ends hold repair with an error, which stopped the stage. The wrapper now takes RSZ-0060 as the end of hold repair and goes on, and S19 repeats the stage with that change.

Hold of -100 ps over 9,500 endpoints is skew, not short logic. Most failing paths run from a register on one leaf to a scan input on a leaf that the balancing delayed, and 4,225 buffers took the worst path only from -109.6 to -82.4 ps. Repair cannot close that within a sensible buffer count, so the tree itself has to come closer.

Clock gates split by location (S18)
-----------------------------------

S18 tried to bring the gates' subtrees down instead. Before the tree, each clock gate with more than 24 registers was copied, one copy per group of at most 24 nearby registers (by halving the registers' bounding box along its longer side), and each copy was placed at its group's centre. The wrapper then built the tree with no leaf balancing. 70 gates became 528. On the placement made on the partition's placed views, the copies narrowed the tree builder's own spread of register arrivals to 70 ps between the 2nd and 98th percentile (540 to 609 ps at SS), where the leaves without copies had ranged from 454 to 650 ps. On S16, timing was worse all the same:

===============================================  ========  ===========  =========
Trial on S16, before repair, SS                  WNS (ps)  TNS (ps)     Hold (ps)
===============================================  ========  ===========  =========
S17, leaf balancing                              -279.7    -86,305      -102.4
S18, gates split, no buffering of the enables    -499.4    -347,985     -191.0
S18, gates split, enables buffered               -354.9    -329,534     -191.0
===============================================  ========  ===========  =========

Two causes showed in the worst paths. Each enable net now drove up to 16 gate copies across the FIFO, unbuffered until ``repair_design`` ran (an AO21x1 with 42.5 fF and a slew of 688 ps). And the tree builder kept the copies' clock pins on a tree of their own and put eight delay buffers (about 200 ps) at the root of the ungated registers' tree to match its estimate of the gated subtrees, so an ungated register launched at 851 ps into a gate copy clocked at 538 ps. The split is not in the flow.

Repeat with the buffer cap taken (S19), and on the final views (S20)
--------------------------------------------------------------------

S19 repeats S17 with eight threads and the wrapper that takes RSZ-0060 as the end of hold repair. The stage finished and wrote its database:

.. code-block:: text

   cts: SS setup WNS -115.6 ps TNS -2101.3 ps, hold WNS -81.1 ps TNS -24678.2 ps
   cts: FF setup WNS 265.3 ps TNS 0.0 ps, hold WNS -59.1 ps TNS -54385.6 ps
   cts: worst clock pin slew 127.9 ps at g_steer[3].u_fifo.request_inverted[10]_reg/CLK
   cts: 1165 tree buffers

S20 is ``make cts LEVEL=kamenz_sched`` with eight threads in the main checkout once the partition's final views were written (P8). Its placement came out as that of S15, with -46.3 ps and 73,184 cells, and its tree before repair gave S15's trial figures again (-278.2 ps, TNS -100.2 ns, hold -102.3 ps at SS). Bounded repair left 955 of 2,827 setup endpoints failing and stopped hold repair at the cap after 4,215 buffers:

.. code-block:: text

   cts: SS setup WNS -116.4 ps TNS -14450.4 ps, hold WNS -89.9 ps TNS -28860.9 ps
   cts: FF setup WNS 273.7 ps TNS 0.0 ps, hold WNS -71.6 ps TNS -53932.3 ps

The worst clock-pin slew, 127.9 ps at SS in both runs, is at a steering FIFO register behind a chain of the balancing's delay buffers.

A hold path at FF shows the cause of the hold misses. A staging slot register, behind its slot's gate, launches at 389.9 ps, and the head register that it feeds, behind the head gate of 260 registers, captures at 586.3 ps: the balancing delayed the head gate until its latest leaf met the target, and the head gate's own subtree spreads its registers by about 130 ps.

Global route after the tree
---------------------------

The flow's global route on S20 (``make route-global``, up to 100 congestion iterations) had reached its 24th extra iteration after an hour and a half, about four minutes an iteration, without removing the overflow, and was stopped there. A probe on the tree's database, with the tree's non-default rules taken off and three congestion iterations, gave:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1156268        339714           29.38%             5 /  0 / 2182
   M4             1560344        561527           35.99%             6 /  1 / 2181
   M6             1316787        493289           37.46%             7 /  0 / 1847
   Total          8952802       2715075           30.33%            21 / 14 / 6733

Against 5,401 before the tree (S15), the tree and its 4,215 hold buffers added about 1,300. 93% of the overflow is horizontal, in two places east of the middle (x = 240 to 320 um):

- 3,888 in the north strip over and above the inner odd pair, on the banks' read data (5,050 of the gcells' net entries) and the staging head data, where only M6 runs horizontally over the banks.
- 1,485 over partition 2, on gcells with no horizontal capacity. Eleven nets of steering FIFO 2 join cells that the placer put in the gap west of the partition to cells in the 9 um channel east of it, and each runs 76 um straight across the partition, which blocks M1 to M6.

S21 cuts the rows in the two 9 um channels below the partitions' top edge, so that no cell stands there (``flow/kamenz_sched/floorplan.tcl``). It is ``make place LEVEL=kamenz_sched`` in the second worktree on the global-route views, as S16. The same probe, before the tree, on S20's placement and on S21's:

==========================================  ========  ========  ===================  ==============
Placement                                   WNS (ps)  Overflow  On zero capacity     North strip, x 120-320
==========================================  ========  ========  ===================  ==============
S20 (as S15), cells in the channels         -46.3     5,401     1,652                3,548
S21, no rows in the channels                -28.5     5,586     145                  5,289
==========================================  ========  ========  ===================  ==============

The nets across partition 2 are gone, and setup after placement improved by 18 ps, but the overflow in the north strip rose from 3,548 to 5,289, so the total did not fall. Where the channels' cells went was not traced. The north strip over the inner pairs is therefore the next cause to remove, by spreading the read path of the two inner pairs or by giving it more room. S21 is the committed floorplan.

S22 places the RTL with the staging fix on S21's floorplan, again on the global-route views, at -17.8 ps of setup, with 73,960 cells (11,531.6 um\ :sup:`2`, 61.3%, SLVT 11.5%). The same probe gave 7,682 overflow, 7,128 of it in the north strip between x = 120 and 320 um. Above the bank row (y above 249 um), that part of the strip holds about 3,200 um\ :sup:`2` of cells on about 6,200 um\ :sup:`2`, against about 400 and 280 um\ :sup:`2` in the parts west and east of it, mostly unnamed logic of synthesis, the completion buffer's registers and 540 um\ :sup:`2` of repair buffers. Tracing each unnamed cell of that part to the named registers and nets beside it gave 20,602 such cells. 4,740 of them touch the tag state of the four groups (``u_cpl_buffer.g_group``), 2,478 the banks' read and address nets, 1,708 the line selector and 1,597 the staging FIFOs. Since S15, each tag group reads its low half from an even bank in the west and its high half from an odd bank in the east, so every group's state and selector are drawn to the middle of the die. Spreading that logic, or giving the middle of the north strip more room, is the next floorplan change to try.

Repair time
-----------

A full timing update of the top after the tree takes 55 s with both corners loaded, and 30 setup repair moves took 75 s. Hold repair inserted about two buffers per iteration. The bounded repair of ``flow/kamenz_sched/repair.tcl`` is sized by these figures.

What stays open
---------------

The top's tree still misses: 93 setup endpoints at up to -115.6 ps and hold at -82.4 ps after repair, on views from the partition's global route, whose clock latency can differ from the routed partition's. The next steps are a tree whose gated and ungated branches meet without delaying the whole register root, and the routed partition's final views.
