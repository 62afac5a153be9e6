Top-level congestion at the gap's mouth (trials T1 to T6, S37)
==============================================================

S35's global route overflowed 5,241 times after ten congestion iterations, against 564 for S28, and most of the overflow lay at the gap's mouth and over partition 2 (see "Top level on the changed RTL, fitted estimate and own clock tree (S35, S36)"). This record finds where the rise came from and what removed it. Every trial is ``flow/kamenz_sched/route_trial.tcl`` (the global route stage's layer adjustments, three congestion iterations, congestion allowed, ideal clocks routed as signals) with four threads, on the database named. Each trial's overflow is the router's own total (``GRT-0096``), and the maps below sum it by 20 um box.

Where the rise came from
------------------------

=====  ================================================  =========
Trial  Database                                          Overflow
=====  ================================================  =========
T1     S28's ``legal.odb``: RTL before the stage 2       1,591
       registers, platform wire RC
T2     S32's ``legal.odb``: stage 2 registers,           7,626
       platform wire RC
T3     S35's ``legal.odb``: all four RTL changes,        14,075
       fitted wire RC in repair_design
T4     S35's ``placed.odb``, after timing repair         12,467
=====  ================================================  =========

``legal.odb`` is the legalized placement after ``repair_design`` and before the placement's timing repair.

The overflow is in place before the placement's timing repair (T3 against T4), so the repair's wire buffers on the fitted estimate are not its cause. The top is placed by wire length alone, so the fitted wire RC does not steer global placement either. The rise comes with the netlist: T2 differs from T1 only in the decoders' stage 2 registers, and T3 adds the line selector's order and the fitted estimate in ``repair_design``.

In the window x = 230 to 300 um, y = 110 to 190 um, T1 holds 506 boxes of horizontal and 106 of vertical overflow, T2 3,231 and 679, and T3 8,776 and 2,403, so the misses are mostly horizontal. The overflow by 20 um box, x across and y up (T1, then T3):

.. code-block:: text

   T1      100   120   140   160   180   200   220   240   260   280   300   320   340   360
   y 180     0     0     0     0     0     0     1     0     0     0     0     0     0     0
   y 160     0     0    34    37     1     0     5    84    57     0     0     0   112    67
   y 140     0     5    19    18     1     1    53   131     8     5     1     0   212    33
   y 120     0     0    13     4    11     0    55   216     0     0     0     0    50    12
   y 100     0     0     0     0     0     0     0     0     0     0     0     0     0     0

   T3      100   120   140   160   180   200   220   240   260   280   300   320   340   360
   y 180     0     0     3     6     1     0   143   160    16     6     0     0     0     0
   y 160     2     5   280   419    72     3   117  1280   565   615    21     0     0     0
   y 140     0    16   143   245   231     2   291  1629   348   651    12     0     0     0
   y 120     0     2    21   159   333     0   405  3853   469   335    23     0     0     1
   y 100     0     0     0     0     0     0    10   349   281   248   210     0     0     0

The band under the bank row spans y = 135 to 165 um, and partition 2 starts at x = 240.5 um, so the worst box is the partition's upper-left corner beside the gap. The north strip stays nearly free in both. A count of the cells' area in the legalized databases (taps left out) shows the band's logic packed close to the placer's target density of 0.62 there:

=========================================  ==============  ==============
Cell area / area of the region             S28 (T1)        S35 (T3)
=========================================  ==============  ==============
Band, x = 230 to 300 um                    55%             58%
Band, x = 150 to 230 um                    54%             60%
Band, whole width                          43%             40%
Gap above the keep-out (x = 190 to 240)    17%             19%
North strip                                21%             25%
=========================================  ==============  ==============

The nets that the congestion report names in the window were traced back, up to four cells, to the first named register, macro or port. In T3, 20,210 of the window's net entries lead to a bank's pins, 12,031 to the completion groups and 11,225 to the staging FIFOs; in T1 these were 1,046, 1,408 and 1,070. Traced back three cells from each bank's ``wd_in`` pins, the write logic of the four middle banks (1, 3, 4 and 6) stands south of the bank row with 1,182 to 1,198 cells each in S35, against 800 to 842 in S28, where the rest stood north of the row. The band's logic is therefore denser in S35 and its wires to the bank channels climb out of a fuller band. The count of nets whose pins all lie south of the bank row and span x = 214 um changed little (1,536 in S28, 1,373 in S32, 1,619 in S35), so the crossing of the die's middle is not what grew. Why the placer moved the write logic south with the stage 2 registers was not traced further.

What removed it
---------------

The fix lowers the band's packing rather than moving one unit, because the overflow follows the cells' density over the whole band and fences in and around the gap (runs G1 to G8) made it worse. Each trial places S35's netlist again from its ``pdn.odb`` with ``flow/kamenz_sched/place_global.tcl`` wrapped to replace the target density, then runs ``flow/kamenz_sched/place_detail.tcl`` and the trial route on the legalized database, with four threads, on commit 251d6ce:

=====  ===============  ==============================  ==================  =============
Trial  Target density   Placement after repair (SS,     Overflow (legal)    Worst box
                        fitted estimate): WNS, TNS
=====  ===============  ==============================  ==================  =============
T3     0.62 (S35)       -69.9 ps, -0.08 ns              14,075              x 240, y 120: 3,853
T5     0.50             -132.8 ps, -85.7 ns             not reached         ``GRT-0228``
T6     0.40             -90.0 ps, -26.8 ns              1,673               x 240, y 160: 276
=====  ===============  ==============================  ==================  =============

At 0.50 the trial route stopped in its second extra iteration:

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (313, 236) usage=65535 limit=3300

The usage of 65,535 is the router's counter at its limit, at the gap's mouth by partition 1 (about x = 178 um, y = 134 um). It was not traced. At 0.40 the overflow falls to that of S28's placement and its worst box holds 276, for about 20 ps of worst slack and 27 ns of TNS after the placement's repair on the fitted estimate. ``flow/kamenz_sched/place_global.tcl`` now places the top at 0.40 (commit 67afe4b). Run S37 takes T6's placement on into the clock tree and the global route.

A taller band
-------------

Trial T7 keeps the density of 0.62 and gives the band 10 um more: the band from 30 to 40 um and the north strip from 56 to 46 um in ``flow/kamenz_sched/floorplan.tcl``, with the outline unchanged (428.814 x 305.100 um), since the north strip holds almost no overflow in T1 to T3. The bank row moves up to y = 175 to 259 um. ``make -o port-views place LEVEL=kamenz_sched THREADS=4`` on commit 64d7cf9 (a branch of 251d6ce), with S35's netlist and partition views, then the same trial route:

.. code-block:: text

   floorplan: bank row 175.000 259.000 kept free of cells, 312 rows removed
   place_detail: worst slack max -80.77
   place_detail: tns max -13476.33
   route_trial: overflow 1534 in /var/cache/kamenz-exp/band/trial_legal/congestion.rpt
   route_trial: box x 260-280 um, y 240-260 um: overflow 298
   route_trial: box x 240-260 um, y 120-140 um: overflow 245

The taller band also brings the overflow down to S28's, with better placement timing than T6 (-80.8 ps and -13.5 ns against -90.0 ps and -26.8 ns). Its worst box moves to the north strip's lower edge over the middle pair (x = 260 to 280 um, y = 240 to 260 um), where the read data of banks 1 and 3 leave their channel into the narrower strip. Run S38 takes T7's placement on into the clock tree and the global route beside S37, so that the two fixes are compared after the tree and at the global route. T7's floorplan is not on the main branch.

After the tree and at the global route (S37, S38, S39)
------------------------------------------------------

S37 takes T6's placed database (density 0.40) through the top's clock tree (``flow/kamenz_sched/cts.tcl``, the tree of C7) and the global route stage (``flow/kamenz_sched/route_global.tcl``, with its repair), each run as the stage's script with four threads, the tree on commit 67afe4b and the global route on 0877a4c (the merge between them changes nothing that the top's tree or route does), with S35's partition views (P9's global route). S38 does the same from T7's placed database (the taller band, density 0.62) on commit 64d7cf9. S39 repeats S37's global route stage from S37's tree with the setup repair's bound raised from 300 to 1,000 moves, in a copy of the flow kept outside the repository. Timing is on the global route's parasitics at SS unless FF is named, and rests on the banks' and queue SRAMs' typical-only views, so it is an estimate.

===========================================  =================  ================  ================  ================
Stage                                        S36 (0.62)         S37 (0.40)        S38 (band 40)     S39 (S37, 1,000)
===========================================  =================  ================  ================  ================
Tree, after its bounded repair: setup, TNS   -124.4, -17.9 ns   -144.4, -14.0 ns  -160.8, -57.1 ns  as S37
Tree: hold at SS, FF                         +23.6, +10.0       +5.6, -13.6       -7.0, -9.5        as S37
Tree: hold buffers                           2,043              4,447 (cap)       not read          as S37
Global route: overflow after ten iterations  5,545              490               681               490
Global route, before repair: setup, TNS      -892.8, -1,477 ns  -228.8, -39.9 ns  -322.5, -180 ns   -228.8, -39.9 ns
Global route, before repair: hold at SS, FF  -415.8, -427.8     -80.8, -121.2     -30.9, -51.6      -80.8, -121.2
After repair: setup, TNS                     not finished       -162.9, -24.2 ns  -313.4, -86.4 ns  -240.5, -27.4 ns
After repair: hold at SS, FF                 not finished       0.0, -46.7        +15.0, +3.8       +2.6, -46.7
After repair: slew misses at SS, FF          not finished       16, 10            9, 7              20, 14
===========================================  =================  ================  ================  ================

The density of 0.40 brings the global route's overflow below S28's (564), and with it the route's parasitics no longer ruin the tree's hold: S37 reads -80.8 ps of hold at SS before repair, against -415.8 ps on S36's congested route. The taller band (S38) routes with more overflow and reads 94 ps worse before repair and 150 ps worse after it, though its hold after repair is met at both corners (+15.0 and +3.8 ps). It is not kept, since setup is the larger miss.

S37's repair stage ends with the setup repair's worst path at -132.1 ps on its own estimate (``repair_timing`` reached its bound of 300 moves on one endpoint, since the top's repair works on the worst path only), and at -162.9 ps once the changed nets are routed. S39 shows that more moves do not help: its repair ends at -131.5 ps on the estimate, like S37's, but its route and the two rounds of electrical repair after it leave -240.5 ps. Two runs of the same stage thus part by 78 ps after the repair's nets are routed, which is the class of error that "Top-level wire estimate and repair after the tree" describes: the repair times the nets that it changes on the placement estimate.

S37's worst paths after repair run from the staging FIFOs' ``used`` counts through the bank arbitration into another port's head gate enables, the banks' write pins and the completion groups' ``written_high`` state (``u_cpl_buffer.g_port[1].u_stage.used[2]_reg`` to ``u_cpl_buffer.g_group[2].u_state.written_high[7]_reg``, -162.9 ps). On that path one net of 41.9 fF reaches its load with 434.8 ps of slew and 144.5 ps of wire delay, one of the 16 slew misses at SS that the two rounds of ``repair_design`` after the route left. Hold at FF misses at the steering FIFOs' inputs (``g_steer[2].u_fifo.request_inverted[4]_reg/D``), where the tree's hold repair had stopped at its cap of 4,447 buffers.

S37 is not taken into the detailed route: setup after the repair is 133 ps and hold at FF 17 ps outside the 30 ps that the route needs, and the global route's first pass still overflows 490 times. The next steps are the slew misses that the route leaves on repaired nets, the arbitration paths from the staging counts (the head gate enable, which the specification's staging FIFO leaves no cycle to register), and the tree's hold cap after the denser spread of the band's logic.
