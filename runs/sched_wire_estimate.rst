Top-level wire estimate and repair after the tree
=================================================

The top's stages estimate wires in two ways. Placement and the tree stage put a Steiner tree on each net and give it one resistance and capacitance per micron (``set_wire_rc -signal``). The global route stage takes the route's own segments by layer and gives each layer its own values (``set_layer_rc``). Both used the platform's values, which read S28's routed layout far short of extraction: -122.9 ps of setup at SS on the placement estimate and -383.5 ps on the global route, against -431.5 ps extracted. The values that the top now uses are in ``flow/kamenz_sched/wire_rc.tcl``. They are fitted to S28, as R1 to R3 describe, and the placement, tree and global route stages of the top source that file.

Every figure below is at SS (0.63 V, 100 C) with 5% OCV and the functional SDC. Placement figures have ideal clocks, and every later figure has the built tree's propagated clocks, with the SDC read as the tree stage reads it. Extraction means signoff's own extraction of S28's final layout, which is the same as the flow's ``final.spef``. The banks and the queue SRAMs have only a typical view, so every slack here is an estimate.

Wire by layer and by length (R1)
--------------------------------

R1 compares each net of S28's routed layout with its extraction. The routed length by layer comes from the wires of ``final.def``, and the Steiner length from ``estimate_parasitics -placement -spef_file`` with a unit wire RC, on ``final.odb``. A least-squares fit of each net's extracted capacitance to its routed length by layer, and of its resistance to the same lengths with the extraction's via resistance taken off, gives for the 82,883 signal nets:

=====  ===============  ==================  ===============  ==================  ===============
Layer  Share of wire    C fitted (fF/um)    C platform       R fitted (ohm/um)   R platform
=====  ===============  ==================  ===============  ==================  ===============
M2     12.2%            0.190               0.185            30.3                46.2
M3     24.4%            0.156               0.154            31.5                36.3
M4     21.5%            0.228               0.189            18.4                20.3
M5     20.2%            0.168               0.172            19.0                19.3
M6     15.5%            0.199               0.176            12.0                11.9
M7      6.2%            0.162               0.147            12.5                12.5
=====  ===============  ==================  ===============  ==================  ===============

The fit leaves a relative error of 19% per net. M4 and M6 carry 20% and 13% more capacitance than the platform gives them, and M2 and M3 less resistance.

Against the Steiner length, the same nets split by length as follows. The detour is the routed length over the Steiner length, and its 90th percentile is taken over the nets of each class.

==============  ======  ==============  ============  ================  ================
Steiner length  Nets    Routed/Steiner  Detour, p90   C (fF/um)         R (ohm/um)
==============  ======  ==============  ============  ================  ================
under 10 um     54,554  1.03            1.17          0.189             81.6
10 to 25 um      9,737  1.11            1.23          0.214             53.4
25 to 50 um     11,174  1.36            1.98          0.266             42.3
50 to 100 um     6,138  1.22            1.73          0.222             32.3
100 to 200 um    1,268  1.24            1.65          0.216             28.0
over 200 um         12  1.26            1.36          0.224             30.6
all             82,883  1.24                          0.231             42.4
==============  ======  ==============  ============  ================  ================

Short nets are routed almost on their Steiner tree, and their resistance is mostly vias. Nets over 25 um carry 0.24 fF/um and 36 ohm/um on average, but one in ten is routed at 1.7 to 2 times its Steiner length, round the partitions and the bank row. A single value per micron can only match the sum over all nets, so the top's placement estimate uses the totals of the last row (42.4 ohm/um and 0.231 fF/um, 1.31 and 1.34 times the platform's).

The 993 clock nets are routed at 1.06 times their Steiner length with 54.4 ohm/um and 0.196 fF/um, 63% of their wire on M2 and M3. The tree is built for wire on M5 (19.3 ohm/um and 0.172 fF/um), so its own estimate reads the clock wires light. ``wire_rc.tcl`` leaves the clock wire to the tree stage.

Placement estimate against extraction (R2)
------------------------------------------

R2 reads S28's routed layout (``final.odb``) with the placement estimate at several signal wire values, and compares each endpoint's worst slack with extraction. The error columns take the endpoints that fail in either reading (about 5,000).

=====================  ==========  ==========  ========  ===========  ==========================
R, C (ohm/um, fF/um)   WNS (ps)    TNS (ns)    Error     Error, rms   Error below -150 ps
=====================  ==========  ==========  ========  ===========  ==========================
32.3, 0.173 platform   -122.9      -62.4       +172.6    210.5        +251.8
30.0, 0.230            -203.2      -344.0      +80.8     152.7        +179.0
42.4, 0.231 fitted     -278.6      -592.4      +27.3     130.0        +118.5
42.4, 0.260            -360.1      -824.3      -21.3     127.9        +70.5
48.5, 0.260 (x 1.5)    -423.4      -973.9      -49.7     134.7        +38.3
60.0, 0.231            -483.3      -977.7      -49.9     135.3        +31.7
extraction             -431.5      -740.9
=====================  ==========  ==========  ========  ===========  ==========================

The error is the estimate's slack less the extracted one, as a mean over the endpoints. The last column takes the 2,604 endpoints that extraction puts below -150 ps. The fitted values bring the mean error over the failing endpoints from +173 to +27 ps, and no single value brings the correlation between the two readings above 0.44. A value that matches the worst slack, such as the factor of 1.5 that the repair ECO uses, reads the ordinary failing endpoint 50 ps too pessimistic and the sum 233 ns too large. The placement and tree stages therefore keep the fitted values and leave about 150 ps on the worst path to the global route, where the detours show.

Global route parasitics against extraction (R3)
-----------------------------------------------

S28's global route (``grt.odb``, the same cells as the routed layout) was read with ``estimate_parasitics -global_routing``. The route's guides follow the routed length of nets over 25 um within 1% and overstate nets under 10 um by a third (1.67 m of guides, 1.59 m of routed signal wire). Layer values were fitted to the guide lengths in the same way as in R1, and both sets were tried:

==========================================  ==========  ==========  ========  ===========  ===========
Layer values                                WNS (ps)    TNS (ns)    Error     Error, rms   Correlation
==========================================  ==========  ==========  ========  ===========  ===========
platform                                    -383.5      -631.9      +26.9     33.3         0.985
C fitted on guides, R platform              -410.4      -713.2      +6.3      21.6         0.983
C and R fitted on guides                    -448.4      -847.8      -23.3     32.9         0.981
C and R fitted on routed wire (R1)          -376.3      -638.4      +23.2     33.5         0.979
C fitted on routed wire (R1), R platform    -423.8      -755.9      -3.5      20.7         0.984
extraction                                  -431.5      -740.9
==========================================  ==========  ==========  ========  ===========  ===========

The global route's parasitics track extraction closely once the layer capacitance is right. The last row is what ``wire_rc.tcl`` sets: the routed-wire capacitance of R1 on M2 to M7 and the platform's resistance. With R1's lower M2 and M3 resistance the estimate reads 23 ps optimistic, probably because the guides stand for the pin access and via stacks of short nets less well than the routed wire does.

With ``wire_rc.tcl`` sourced as committed, a session of its own on S28's ``grt.odb`` reads the global route and then the extraction of the routed layout over the same cells:

=================================  ==========  ==========  ==========  ===============================================
Parasitics on S28's cells          WNS (ps)    TNS (ns)    Hold (ps)   Worst path
=================================  ==========  ==========  ==========  ===============================================
global route, fitted layer RC      -423.8      -755.9      -198.4      ``u_decoder0.s1_range[2]_reg`` to ``g_steer[1].u_fifo.request_inverted[0]_reg``
extraction                         -431.5      -740.9      -158.2      the same
=================================  ==========  ==========  ==========  ===============================================

On the worst path the global route puts the launching clock pin at 734.0 ps and the capturing one at 1,768.5 ps, against 715.2 and 1,748.5 ps extracted, and the data arrives at 2,116.5 against 2,103.4 ps. The clock reads about 20 ps late at both ends, and the difference in slack is 7.7 ps. The reset's bound (``set_max_delay`` from ``rst_n`` to the group start registers) is the one place where the two readings part: -34.2 ps on the global route, +26.0 ps extracted.

Cost of a timing update after the tree (R4)
-------------------------------------------

One repair move at the top, after the tree, took seconds where the placement's repair takes a fraction of one. R4 measures it on S28's ``cts.odb``, with the placement estimate. Each probe swaps the Vt of one cell on each of about 30 worst paths, asks for the worst setup and hold slack after each swap, and swaps it back. The probes also time a full timing update and ten iterations of ``repair_timing -setup`` on the worst endpoint.

=====================================================  ===========  ============  ===================
Session                                                Full update  Per swap      10 setup iterations
=====================================================  ===========  ============  ===================
top, SS and FF, ideal clocks, port delays plain        19.7 s       81 ms
top, SS and FF, propagated, port delays plain          19.6 s       121 ms        58.9 s
top, SS and FF, propagated, ``-reference_pin``         32.6 s       792 ms        117.6 s
same, reconvergence credit off (``sta_crpr_enabled``)  17.3 s       157 ms        87.3 s
top, SS only, propagated, port delays plain            12.3 s       95 ms
top, SS only, propagated, ``-reference_pin``           21.1 s       423 ms        47.4 s
top, SS only, ``-reference_pin``, partitions cut       5.6 s        409 ms
partition, SS and FF, propagated                       7.5 s        131 ms
=====================================================  ===========  ============  ===================

The port budgets count from a register's clock pin once the tree is built (``at_mean_arrival`` in the SDC), and with these reference pins every update costs six times as much. Turning the reconvergence credit off brings the cost back to that of plain port delays, so the time goes into the credit of the paths that start or end at a referenced port. The second corner doubles the cost, propagated clocks add a third, and the partitions' timing arcs add nothing. The partition itself updates in 131 ms, the same as the top without reference pins.

Neither cause can leave the tree stage. The credit is large on the top's gated paths: without it the worst setup slack on S28's tree reads -170.7 ps instead of -122.9 ps, and 2,756 endpoints fail instead of 1,717. The SDC and the FF corner are shared with sign-off and the partition. A setup iteration tries up to 70 moves on one path, mostly Vt swaps, so it takes 5 to 12 s, and the tree stage's setup repair stays bounded at 300 iterations.

At the global route the cost had another cause. ``repair_design`` there ran with the global route's parasitics as the resizer's source, inside an incremental route, so every changed net was routed again before the resizer went on. S28's session printed nothing but its first progress line in 25 minutes. A probe of the same on S28's ``grt.odb`` (one thread, ``-verbose``) checked its first 10,000 of 84,339 nets in 3 minutes, repairing 98 of them, and then printed nothing more in 10 minutes, until it was stopped:

.. code-block:: text

   probe: 14:04:23 repair_design starts
        9000 |     +0.0% |      15 |     131 |            62 |     75339
       10000 |     +0.0% |      22 |     214 |            98 |     74339

The top's global route stage now writes the route's parasitics to SPEF and reads them back over the placement estimate, as the repair ECO does with extraction. The resizer then estimates only the nets that it changes, with the fitted wire RC, and the incremental route runs once, after the repair. In R5 the whole ``repair_design`` took 41 s that way.

Global route with repair on S28's tree (R5)
-------------------------------------------

R5 runs the top's new global route stage (``flow/kamenz_sched/route_global.tcl``, first version, without the tie and clock steps below) on S28's ``cts.odb`` with four threads. Its route is that of S28 (564 overflow, 1,859,696 um), so its first timing is the flow's own reading of S28's cells on the fitted layer values:

.. code-block:: text

   route_global: overflow 526 in build/r_grt1/reports/route_global_congestion.rpt
   route_global_before_repair: SS setup WNS -423.8 ps TNS -755891.2 ps, hold WNS -198.4 ps TNS -36234.0 ps
   route_global_before_repair: FF setup WNS 95.7 ps TNS 0.0 ps, hold WNS -162.8 ps TNS -73151.5 ps
   route_global_before_repair: SS electrical misses 601: slew 601, capacitance 0, fanout 0
   route_global_before_repair: FF electrical misses 72: slew 72, capacitance 0, fanout 0

Setup at SS is 7.7 ps from extraction (-431.5 ps) and its sum 2% over it (-740.9 ns). Hold at SS reads 40 ps worse than extraction (-158.2 ps), where the platform's values read -179.8 ps, so the fitted layer capacitance makes the clock nets' estimate pessimistic. The route's parasitics, written to SPEF and read back over the placement estimate, read 10.9 ps better than the estimate itself (-412.9 ps, -705.3 ns). On the worst path each net comes back about 0.1 fF lighter (0.8 against 0.7 fF on a short net, 40.0 against 39.8 fF on the clock port's net), which takes 14 ps off its data arrival. Where the SPEF writer or reader loses that capacitance was not traced, so the repair at this stage sees setup about 11 ps better than the route's own estimate.

On that reading ``repair_design`` took 41 s, where S28's first session had shown no progress after 25 minutes:

.. code-block:: text

   route_global: 13:38:48 repair_design
       final |     +0.2% |      60 |     862 |           535 |         0
   [INFO RSZ-0034] Found 562 slew violations.
   [INFO RSZ-0036] Found 7 capacitance violations.
   route_global_design: SS electrical misses 3: slew 3, capacitance 0, fanout 0
   route_global_design: FF electrical misses 3: slew 3, capacitance 0, fanout 0
   route_global: 13:39:29 repair_timing

Three pins are left at both corners. One is the D pin of ``u_decoder0.out_request[50]_reg`` on ``u_decoder0.in_stamp[0]``, a constant that one TIELO drives to the partitions' ``port_id`` pins across the die (570 ps of slew). ``repair_design`` does not buffer a constant net. The other two are the inputs of two leaf buffers behind port 1's head gate (358 ps), on a clock net, which ``repair_design`` leaves alone. The stage now gives each load of a tie cell a tie cell of its own (``repair_tie_fanout``) before ``repair_design``, and sizes up by one step the buffer that drives a clock net with a slew miss. Setup repair printed no progress line in 7 minutes, and R5 was stopped there so that the full chain (R6) could use the machine.

Placement, tree and global route on the fitted values (R6)
----------------------------------------------------------

R6 runs the top's placement, placement repair, tree and global route stages in turn from S28's ``pdn.odb``, with the scripts as committed and three threads. Global placement is not timing driven, so only its report changes. Placement repair and the tree's repair now work on the fitted estimate:

.. code-block:: text

   [INFO RSZ-0038] Inserted 16164 buffers in 3967 nets.
   place_detail: worst slack max -228.25
   place_detail: tns max -446359.19
   place_detail: cells 77437, cell area 12128.7 um2
   cts_before_repair: SS setup WNS -630.5 ps TNS -685653.1 ps, hold WNS -213.0 ps TNS -96624.5 ps
       final |       8 |    1005 |       29 |      0 |    10 |    +0.0% | -261.233 |   -28998.9 |  -385673.9 |   4225 | u_cpl_buffer.g_port\[1\].u_stage.u_head_gate.u_icg/ENA
   [INFO RSZ-0032] Inserted 4327 hold buffers.
   cts: SS setup WNS -263.5 ps TNS -390908.2 ps, hold WNS -179.4 ps TNS -48275.4 ps
   cts: FF setup WNS 37.9 ps TNS 0.0 ps, hold WNS -183.9 ps TNS -55064.2 ps
   cts: worst clock pin slew 264.5 ps at u_cpl_buffer.u_output.ha_cpl_data[338]_reg/CLK

To compare like with like, S28's placed and tree databases were read with the same fitted values:

============================  ==========================  ==========================
Stage, setup at SS            S28, read with fitted RC    R6
============================  ==========================  ==========================
placement                     -227.3 ps, -472.0 ns        -228.3 ps, -446.4 ns
after the tree                -278.6 ps, -592.4 ns        -263.5 ps, -390.9 ns
============================  ==========================  ==========================

At placement, ``repair_design`` found 4,110 slew and 1,431 capacitance misses on the fitted estimate (S28: 3,466 and 971) and inserted 16,164 buffers (S28: 11,793). The placement has 4,373 more cells and 672 um2 more cell area (57.9% utilization against 57.3%). Its worst path, ``u_decoder1.s1_range[1]_reg`` to ``g_steer[2].u_fifo.request_inverted[64]_reg``, is of the same kind as the routed worst path, and setup repair did not shorten it. The reset's bound reads -41.9 ps. After the tree, the worst setup slack is 15 ps better than S28's on the same estimate and the sum 201 ns better. The worst clock-pin slew rose from 169.3 to 264.5 ps at the same register; the clock wire estimate is the tree stage's own (``set_wire_rc -clock -layer M5``) and did not change, and the cause was not traced.

The first global route of R6 stopped right after its timing read-out. The tie cells were then added inside the incremental route, by odb outside the resizer, and ``repair_design`` refused to start:

.. code-block:: text

   route_global: 15 tie cells added, one a load
   [ERROR EST-0104] inconsistent parasitics state

The stage now splits the tie nets and legalizes before it routes, and sizes clock drivers up only ahead of a full estimate. The second global route of R6 gave:

.. code-block:: text

   Total         10092965       2902506           28.76%            16 / 12 / 835
   route_global_before_repair: SS setup WNS -419.4 ps TNS -732549.8 ps, hold WNS -268.1 ps TNS -73236.3 ps
   route_global_before_repair: FF setup WNS 1.7 ps TNS 0.0 ps, hold WNS -223.0 ps TNS -147015.8 ps
   route_global_before_repair: SS electrical misses 386: slew 386, capacitance 0, fanout 0
   route_global_before_repair: FF electrical misses 57: slew 57, capacitance 0, fanout 0
   route_global: 15:22:56 repair_design
   [INFO RSZ-0034] Found 341 slew violations.
   [INFO RSZ-0038] Inserted 400 buffers in 330 nets.
   route_global_design: SS electrical misses 24: slew 24, capacitance 0, fanout 0
   route_global_design: FF electrical misses 19: slew 19, capacitance 0, fanout 0
   route_global: 15:23:46 repair_timing

``repair_design`` took 50 s. Every pin that it leaves is the input of a leaf buffer of the tree (``clkbuf_leaf_131_clk_regs`` to ``clkbuf_leaf_140_clk_regs`` and the leaves behind the staging head gates), up to 501.6 ps at SS. The tie net of S28 no longer shows. The first route of R6 had read -367.1 ps and -707.7 ns before repair with 809 overflow, so two routes of the same placement, 15 tie cells apart, differ by 52 ps in worst slack.

Setup repair at the global route, bounded at 300 iterations, took 17 minutes on the route's parasitics read back from SPEF:

.. code-block:: text

   [INFO RSZ-0094] Found 4933 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -406.320 |  -130274.6 |  -614227.9 |   4933 | u_cpl_buffer.g_port\[3\].u_stage.u_head_gate.u_icg/ENA
       final |      11 |     619 |       41 |      0 |    33 |    +0.0% | -223.168 |  -115456.7 |  -251117.4 |   3037 | u_cpl_buffer.g_port\[0\].u_stage.u_head_gate.u_icg/ENA
   [INFO RSZ-0046] Found 8851 endpoints with hold violations.

It took the worst slack from -406.3 to -223.2 ps and the failing endpoints from 4,933 to 3,037, and the worst endpoint is still a staging head gate's enable.

The legalization and the incremental route of the changed nets followed, then two rounds of ``repair_design`` on the new routes, with the clock drivers sized up ahead of each:

.. code-block:: text

   route_global: overflow 0 after repair
   route_global_routed_1: SS electrical misses 90: slew 90, capacitance 0, fanout 0
   route_global: clkbuf_4_11_0_clk_regs on clock net clknet_4_11_0_clk_regs made BUFx16f_ASAP7_75t_L
   route_global_routed_2: SS electrical misses 48: slew 48, capacitance 0, fanout 0
   route_global: clkbuf_4_11_0_clk_regs on clock net clknet_4_11_0_clk_regs made BUFx24_ASAP7_75t_L
   route_global: SS setup WNS -402.0 ps TNS -507398.6 ps, hold WNS -124.9 ps TNS -2144.4 ps
   route_global: FF setup WNS 1.7 ps TNS 0.0 ps, hold WNS -152.0 ps TNS -14443.7 ps
   route_global: SS electrical misses 47: slew 47, capacitance 0, fanout 0
   route_global: FF electrical misses 36: slew 36, capacitance 0, fanout 0

The stage took 68 minutes on four threads, 25 of them in the first route and 20 in setup and hold repair.

=====================  ======================  ======================
R6, global route       Before repair           After repair
=====================  ======================  ======================
SS setup               -419.4 ps, -732.5 ns    -402.0 ps, -507.4 ns
SS hold                -268.1 ps, -73.2 ns     -124.9 ps, -2.1 ns
FF hold                -223.0 ps, -147.0 ns    -152.0 ps, -14.4 ns
Slew misses, SS / FF   386 / 57                47 / 36
=====================  ======================  ======================

Setup repair reached -223.2 ps on its own reading, but the routed result reads -402.0 ps. The nets that repair changed were timed on the placement estimate until they were routed, and once routed they read as far short as the rest of the top. Slew is not closed either. Of the 47 pins left at SS, 18 are inputs of the tree's leaf buffers (up to 491.5 ps) whose drivers were sized up twice, so the wire behind them needs buffering in the tree. The other 29 are data pins on nets that the repair itself buffered (``wire6362/A`` at 621.3 ps), each round fixing some and the new routes breaking others. The line ``overflow 0 after repair`` counts only the congestion report of the incremental route, which the router writes where congestion is left. The overflow of the whole route was not read again after repair.

What is open
------------

- Slew is not closed at the global route: R6 ends with 47 misses at SS and 36 at FF, on the tree's leaf inputs and on nets that the repair buffered (R6). The tree's leaf wires need buffering in the tree stage, and repair on the route's own parasitics for the changed nets needs an incremental route that is fast enough at this size.
- Setup repair at the global route aims at the placement estimate for every net that it changes, so its gain does not survive the new routes (-223.2 ps on its reading, -402.0 ps routed, R6).
- The global route reads within 7.7 ps of extraction only on S28, where both readings exist. R6 was not routed in detail or extracted, so its global route figures are not checked against an extraction.
- The placement estimate still reads the worst extracted path about 150 ps short (R2), because one long net in ten detours round the partitions and the bank row. Repair at placement and after the tree aims short by that much, and the global route stage has to make up the rest.
- On the fitted values, placement repair added 4,373 cells to S28's placement and left the worst path where it was (R6), and the global route's overflow rose from 564 to 809 on that placement.
- Hold reads about 40 ps more pessimistic on the global route than extracted on S28 (-198.4 against -158.2 ps), so hold repair at that stage buys buffers against misses that extraction does not show.
- Setup and hold repair after the tree and at the global route stay bounded (``flow/kamenz_sched/repair.tcl``). Their cost comes from the reconvergence credit of the port paths that the SDC counts from a register's clock pin (R4), which the top's scripts cannot drop without losing up to 48 ps of credit on the worst path.
- The route's parasitics lose about 0.1 fF a net when written to SPEF and read back, so the repair at the global route sees setup about 11 ps better than the route's own estimate (R5).
- The flow loads SS and FF only, so slew, capacitance and fanout at TT are left to sign-off.
- The tree's clock wire estimate (``set_wire_rc -clock -layer M5``, 19.3 ohm/um) is far below what the routed clock nets carry (54.4 ohm/um on the Steiner length, R1). It belongs to the tree stage and was not changed.
- The worst clock-pin slew after R6's tree is 264.5 ps against 169.3 ps in S28, at the same register, and was not traced.
- Every fit rests on S28's layout. A later RTL or floorplan can move the detours, and the fit of R1 to R3 would then have to be repeated on its routed layout.
