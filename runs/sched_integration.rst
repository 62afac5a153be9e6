Top level on the changed RTL, fitted estimate and own clock tree (S35, S36)
===========================================================================

S35 and S36 are the first top runs with every change since S28 together: the four RTL changes (the decoders' stage 2 registers and the line selector's order among them), the fitted wire RC of ``flow/kamenz_sched/wire_rc.tcl`` in placement, the tree and the global route, the repair at the global route, and the top's own clock distribution. Both rest on the partition views of P9 written from its global route (``make views LEVEL=kamenz_port PORT_VIEW_SOURCE=global``), because P9 was still in detailed routing, so their partition arcs are those of P9's global route. Every figure is at SS unless a corner is named, and every figure rests on the banks' and queue SRAMs' typical-only views, so they are estimates.

S35 is ``make route-global LEVEL=kamenz_sched PORT_VIEW_SOURCE=global THREADS=8`` on commit 4f408fc, with the clock tree of run C6. S36 starts from S35's placement on commit a4d64c6, with the tree of C7 (buffered enable trees for the gate copies, a ring tap in each region) and ``THREADS=6``. Its second global route ran on commit 39ce370 with ``THREADS=8``.

Placement
---------

.. code-block:: text

   place_detail: worst slack max -69.91
   place_detail: tns max -79.15
   place_detail: cells 77351, cell area 12124.8 um2

On the fitted estimate placement reads -69.9 ps with a TNS of only -79 ps, against S28's -50.6 ps and -9.8 ns on the platform's estimate, which read S28's routed worst path 300 ps short. The placement bar of -59 ps is missed by 10.9 ps on the stricter estimate.

Tree
----

=============================================  ==============  ==============
After the tree and its bounded repair          S35 (C6)        S36 (C7)
=============================================  ==============  ==============
Setup before repair (ps)                       -459.6          -545.5
Setup after repair, WNS (ps) and TNS (ns)      -159.6, -24.7   -124.4, -17.9
Hold after repair, SS and FF (ps)              +23.6, +10.0    +23.6, +10.0
Setup at FF after repair (ps)                  -17.1           -2.5
Worst clock-pin slew (stage log, ps)           67.8            67.9
=============================================  ==============  ==============

The worst setup path of S35 after its repair is the core reset into the enables of the map copy gate's copies, which reach 16 buffers from one BUFx24 over 1,187 ps of slew (``u_map_node.u_copy_gate.u_icg_ENA_root``). C7's enable trees remove it in S36. ``clock_report.tcl`` on S36's tree, on the placement estimate:

=============================================  ======  ======  ======
S36 tree                                       SS      TT      FF
=============================================  ======  ======  ======
``clk`` registers, mean insertion (ps)         530.7   403.0   331.4
``clk`` skew over 12,461 registers (ps)        106.9   75.6    61.8
Port skew of ``clk`` (ps, limit 58.8)          67.8    51.2    41.6
Partitions against the registers' mean (ps)    +49.0   +37.4   +29.1
Worst clock-pin slew (ps, limit 60)            68.7    59.5    56.7
=============================================  ======  ======  ======

The port skew misses at SS at the completion data registers (``ha_cpl_data[524]_reg``), as in C6 and C7 on S28's placement, and the partitions stand at the edge of the 50 ps that the budgets assume. ``signoff run signoff/kamenz_sched.toml --early build/kamenz_sched/cts.odb`` on S36's tree, with its gate copies, passed lock, sdc (30 items), constrained (26), exceptions and the tap rule, with 98,375 timed endpoints.

Global route
------------

S35's global route, with every clock net's non-default rule taken off:

.. code-block:: text

   route_global: overflow 5241 in build/kamenz_sched/reports/route_global_congestion.rpt
   route_global_before_repair: SS setup WNS -847.9 ps TNS -868820.7 ps, hold WNS -340.5 ps TNS -298957.1 ps
   route_global_design: SS electrical misses 60: slew 60, capacitance 0, fanout 0
   route_global: SS setup WNS -883.7 ps TNS -1071121.6 ps, hold WNS -92.8 ps TNS -336.2 ps
   route_global: FF setup WNS -137.7 ps TNS -1410.0 ps, hold WNS -152.4 ps TNS -4430.9 ps
   route_global: SS electrical misses 182: slew 181, capacitance 1, fanout 0

The overflow is nine times S28's (564), and about 2,400 of the report's 3,160 boxes lie at x = 240 to 320 um, y = 120 to 180 um: the gap's mouth and the band over partition 2, where S28 also had its worst boxes. In the window x = 230 to 290 um, y = 110 to 180 um, S35's tree database holds 8,363 cells against 7,551 in S28's routed one, with 1,839 wire buffers from repair against 1,081. The placement repair on the fitted estimate buffers more long wires, and the cause of the rest of the rise was not traced. The setup repair at the global route ran 20 minutes and left the worst path worse than before it, because the nets that it changes are timed on the placement estimate while the rest carry the congested route. Its ``overflow 0 after repair`` lines count only the incremental route's own report. S35 is not fit for a detailed route.

S36's first global route kept the non-default rule on the 109 nets of the trunk. The router then disabled it on one trunk net after another (``GRT-0273 Disabled NDR (to reduce congestion) for net: clkring_spine_2_repeat1_net``) and began its ten congestion iterations again each time, four rounds in 60 minutes, and the run was stopped. The rule is taken off every clock net again (commit 39ce370), and S36 was restarted from its tree with that script.

S36's second global route, with every clock rule off:

.. code-block:: text

   route_global: non-default rules taken off 733 nets
   route_global: overflow 5545 in build/kamenz_sched/reports/route_global_congestion.rpt
   route_global_before_repair: SS setup WNS -892.8 ps TNS -1477433.6 ps, hold WNS -415.8 ps TNS -694307.2 ps
   route_global_before_repair: FF setup WNS -342.1 ps TNS -39041.1 ps, hold WNS -427.8 ps TNS -1132364.9 ps
   route_global_design: SS electrical misses 73: slew 73, capacitance 0, fanout 0

The tree of C7 does not change the congestion, which comes with S35's placement, and on the congested route hold reads about -420 ps at both corners against +23.6 ps on the tree's estimate. The hold paths were not traced before this record was written. S36's setup repair at the global route had run 15 minutes when it was stopped for the session's end, so S36 has no figure after repair. The next step for it is to run the global route stage again from its tree (``make route-global LEVEL=kamenz_sched``) once the congestion at the gap's mouth is addressed, since a repair on this route would start from -892.8 ps.

What is next
------------

- Find what put S35's placement so far over S28's congestion at the gap's mouth (the placement repair's wire buffers on the fitted estimate are one candidate), and judge the fix with a trial global route of the placement before the tree.
- Time the nets that the global route's repair changes on a route of their own, not on the placement estimate, so that its setup repair survives the route.
- Trace the global route's hold on S36, and the port skew of the tree at SS (67.8 ps against 58.8 ps).

