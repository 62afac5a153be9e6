Top-level floorplan for routing
===============================

A global route on the placement of S10 (``runs/port_route.rst``, "Top trial on the final views") overflowed by 171,016, 94% of it over the bank row, where the banks block M1 to M4 and only M6 crosses them. Counting the nets across the die's middle (x = 214 um) on that placement showed why: 2,223 of the 3,149 nets that cross it had every pin inside the bank row. Read muxes, head registers and repair buffers had gone into the pair channels and the gaps between pairs, at the height of the bank pins that they join, so their nets to the other pairs ran over the banks on M6.

Runs S11 to S15 changed ``flow/kamenz_sched/floorplan.tcl`` and judged each floorplan by a global route with three congestion iterations on the placed database, before the clock tree (``global_route -allow_congestion``, the flow's layer adjustments). The RTL, the partition views and the outline did not change.

===  =====================================================================================  ========  ==========  ==========
Run  Floorplan                                                                              WNS (ps)  TNS (ps)    Overflow
===  =====================================================================================  ========  ==========  ==========
S10  20 um band, tag groups' pairs side by side, cells allowed in the bank row              -8.1      -315        171,016 *
S11  30 um band, banks upside down, bank row under a placement blockage, completion pins    stopped   stopped     not run
     along the whole north edge
S12  S11 with the rows in the bank row removed                                              -37.5     -11,530     69,469
S13  26 um band, completion pins between the channels of pairs 1 and 2                      -304.6    -811,047    160,016
S14  30 um band, completion pins between the channels of pairs 1 and 2                      -20.1     -7,234      54,457
S15  S14 with even banks in the west half, odd banks in the east, completion pins over      -46.3     -11,551     5,401
     their banks' half, placement driven by routability as well
===  =====================================================================================  ========  ==========  ==========

\* one congestion iteration, on the tree of the trial.

S11 stopped in detailed placement (``DPL-0033``): the tap step had put endcaps on the rows under the blockage, outside any row that placement accepts. S12 removes those rows instead. Its global route overflowed in the north strip and over the two inner banks (x = 160 to 280 um), on the pairs' read data. A read mux takes four inputs from four pairs and one output to its register, so wire length puts it between the channels of the middle pairs wherever its register is. Pins along the whole edge (S12) added the mux-to-register wires to the 1,024 read wires that already crossed the middle. S13 took 4 um from the band for the north, and the band's logic spilled around the partitions (-304.6 ps). S14 kept the 30 um band with the pins in the middle.

S15 removes the crossing itself. A line's low 256 bits come from an even bank and its high 256 bits from an odd one, so with the even banks facing each other in the west half (0 with 2, 4 with 6) and the odd ones in the east half, every completion bit reads four banks of one half, and its register sits under its pin over that half. The write buses reach every bank through the band, as before. A routability-driven global placement (``flow/kamenz_sched/place_global.tcl``, a wrapper around the shared script) took S14's overflow from 54,457 to 31,837 on its own, for 26 ps of setup after repair.

.. code-block:: text

   S14  Total   8953321   2960267   33.06%   31 / 23 / 54457
   S15  Total   8953318   2624191   29.31%   22 / 14 / 5401

S15 is ``make place LEVEL=kamenz_sched THREADS=6`` on commit 4c03212. Its figures rest on the partition's final views and the banks' typical-only view, so they are estimates.

Clock tree on S15
-----------------

The shared tree script on S15 gave the partitions' clock pins to the tree builder as macro sinks. It balanced them by the views' longest clock-tree path with chains of 13 delay buffers in the register tree, and left the registers behind the large clock gates far from the free ones. Before any repair, at SS:

.. code-block:: text

   cts_before_repair: SS setup WNS -233.5 ps TNS -268005.3 ps, hold WNS -225.8 ps TNS -135836.7 ps

Register clock arrivals spread from 591 ps (steering entries, behind their gates) to 803 ps, and the partitions' registers (pin arrival plus the mean of the view's shortest and longest clock-tree path, 273 ps) came about 100 ps before the top's mean. ``-balance_levels`` changed nothing, and one ``-macro_clustering_size 1`` run crashed the tree builder in ``writeClockNetsToDb``.

The top now wraps the shared script (``flow/kamenz_sched/cts.tcl``). It takes the partitions' clock pins off the tree, balances the built tree leaf by leaf (clock gates first, adding delay only), hangs each bank beside the nearest ungated register leaf, and feeds each partition pin by a buffer chain from its clock port, delayed until the partition's registers meet the top's mean:

.. code-block:: text

   cts: clk round 3, top registers 720.1 ps at SS, partitions' registers 705.6 714.4 718.3 714.1 ps
   cts: ring_clk round 3, top registers 465.4 ps at SS, partitions' registers 449.4 471.8 473.2 461.0 ps
   cts_before_repair: SS setup WNS -278.2 ps TNS -100194.2 ps, hold WNS -102.3 ps TNS -68423.6 ps
   cts_before_repair: FF setup WNS 273.7 ps TNS 0.0 ps, hold WNS -82.1 ps TNS -99605.9 ps

Setup TNS fell from -268 to -100 ns and hold from -226 to -102 ps. The worst setup endpoints are clock-gate enables (the staging FIFOs' head gates, -278 ps), because a gate is clocked ahead of its registers by the depth of the tree below it, 150 to 200 ps for the gates of 260 registers, while the flow allowed 120 ps for it before the tree.

Timing repair after the tree did not finish at the top. One repair move took about 2 s there (80 setup moves in 3 minutes with one corner loaded), so a full pass over the 2,827 failing setup endpoints would take hours, and hold repair inserted 2,149 buffers in 3.5 minutes on the way through 7,452 endpoints, most of them scan shift paths between branches and the staging FIFO's slot-to-head paths. Both were stopped. The tree stage with its repairs was not completed on S15.
