Top-level routing
=================

North strip raised (S23)
------------------------

On S22's placement, the nets of the tag state, the line selector and the read muxes cross the north strip from east to west 1,251 times at x = 160 um and 1,468 times at x = 260 um, counting only nets with every pin north of the bank row, and the banks' read data adds 300 to 500 more at each cut. The strip was 35.9 um high, which gives about 1,440 horizontal tracks on M2, M4 and M6 after the router's adjustments (0.45, 0.25 and 0.25). Spreading the cells along the strip would not lower that count, so the strip was made higher.

S23 is ``make place LEVEL=kamenz_sched`` on the final views of P8 with eight threads, with ``north_logic`` raised from 32 to 56 um in ``flow/kamenz_sched/floorplan.tcl``, which makes the die 428.814 x 305.100 um. A second placement with 46 um ran beside it. The same trial route as in S21 and S22 (three congestion iterations on the placed database, before the tree) gave:

==================  ========  ========  =========  =====================================
North strip         WNS (ps)  TNS (ps)  Overflow   Where
==================  ========  ========  =========  =====================================
35.9 um (S22)       -17.8     not read  7,682      7,128 in the north strip
46 um               -48.0     -30,324   5,985      4,600 over partition 2 and the band
56 um (S23)         -21.1     -3,251    757        scattered, at most 237 in a 40 x 30 um bin
==================  ========  ========  =========  =====================================

With 46 um, the overflow moved over partition 2 and the band east of the middle, as in S20, and was not traced further. S23 placed 73,320 cells (11,495.4 um\ :sup:`2`, 57.4% of 129,250.6 um\ :sup:`2`, SLVT 11.4%), and is the committed floorplan.

Tree on S23 (S24)
-----------------

S24 is ``make cts LEVEL=kamenz_sched`` on S23 with 14 threads. The leaf balancing now keeps the first round's target and holds back only the leaves behind a gate that is delayed in the same round:

.. code-block:: text

   cts: clk leaves round 0, target 536.5 ps at SS, 802 leaves from 443.5 to 542.1 ps, 43 gates and 198 leaves delayed
   cts: clk leaves round 1, target 536.5 ps at SS, 802 leaves from 469.1 to 589.4 ps, 2 gates and 14 leaves delayed
   cts: clk leaves round 4, target 536.5 ps at SS, 802 leaves from 522.9 to 589.4 ps, 0 gates and 0 leaves delayed
   cts_before_repair: SS setup WNS -331.2 ps TNS -26783.0 ps, hold WNS -127.4 ps TNS -40026.1 ps
   cts: SS setup WNS -115.1 ps TNS -2476.6 ps, hold WNS -128.5 ps TNS -29947.5 ps
   cts: FF setup WNS 289.4 ps TNS 0.0 ps, hold WNS -95.4 ps TNS -37397.2 ps
   cts: worst clock pin slew 161.6 ps at u_cpl_buffer.u_output.ha_cpl_data[101]_reg/CLK

Setup TNS after repair fell from -14.5 ns (S20) to -2.5 ns, but the worst hold is 38 ps worse. The leaf means spread by 66 ps when the balancing ends, yet the register clock pins of ``clk`` arrive between 700 and 860 ps at SS once the stage is done, in two groups (about 9,100 pins at 725 to 775 ps and 3,150 at 800 to 850 ps). The worst hold path launches from a staging slot register behind its slot gate at 642.9 ps and captures at the head register ``head_waited_reg`` at 840.7 ps, behind a leaf at 838.2 ps whose parent (``clkbuf_4_0__f_clk_regs``) drives 12 buffers over up to 121 um. What moves the leaves between the balancing and the end of the stage (the tree's own wire estimate, the legalization of 4,000 hold buffers beside the tree, or the banks' buffers) was not traced.

Global route (S25)
------------------

The flow's global route (``flow/route_global.tcl``, up to 100 congestion iterations, fail on any overflow) ran on S24 with 14 threads. Its iterations took one minute at first and three minutes by the 30th, and it was stopped at its 34th after two hours. A second session on the same database, with 30 iterations and congestion allowed, reached its last iteration and then started its iterations again after dropping the non-default rule of one clock net:

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 29/30
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_g_steer\[1\].u_fifo.g_entry\[1\].entry_clk
   [INFO GRT-0102] Start extra iteration 1/30

The top's own script (``flow/kamenz_sched/route_global.tcl``) now takes the tree's non-default rules (double spacing) off its 226 clock nets, runs 10 congestion iterations with congestion allowed and hands what is left to the detailed router. S25 is ``make route-global LEVEL=kamenz_sched`` with 14 threads, 17 minutes:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1324713        377937           28.53%             3 /  0 / 63
   M4             1780293        574563           32.27%             5 /  1 / 259
   M6             1449154        436598           30.13%             3 /  0 / 148
   Total         10093045       2826250           28.00%            13 / 12 / 643

No timing repair runs at the top's global route, so the tree's figures of S24 stand until extraction.

Detailed route (S26)
--------------------

S26 is ``make route-detail LEVEL=kamenz_sched`` on S25 with 14 threads and ``ROUTE_DETAIL_VIOLATIONS_ALLOWED=1``, bounded at 12 iterations. It took 1 h 40 min:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 42294.
   [INFO DRT-0199]   Number of violations = 12339.
   [INFO DRT-0199]   Number of violations = 11116.
   [INFO DRT-0199]   Number of violations = 1986.
   [INFO DRT-0199]   Number of violations = 1099.
   ...
   [INFO DRT-0199]   Number of violations = 524.
   route_detail: 417 violations left by the router

413 of the 417 lie within about 15 um of one point, x = 145 to 160 um and y = 155 to 170 um, where the band meets the corner of bank 4's pin edge, on M2 to M4 between the bank's write data nets and the write muxes beside them (208 end-of-line keep-out, 87 shorts, 49 end-of-line spacing, 42 metal spacing, 27 cut spacing). The other pin corners of the bank row are clean. A keep-out for cells under that corner is the next change; it was not tried.

Finish and GDS (S26)
--------------------

The top's ECO stage takes the routed database as it is, and ``make gds LEVEL=kamenz_sched`` then filled, extracted and streamed it with the partition's GDS merged in (428.814 x 305.100 um). Timing on the flow's extraction:

.. code-block:: text

   final: SS setup WNS -322.3 ps TNS -739197.2 ps, hold WNS -239.9 ps TNS -70013.6 ps
   final: FF setup WNS 45.1 ps TNS 0.0 ps, hold WNS -191.3 ps TNS -122497.3 ps
   finish: worst clock pin slew 321.1 ps at u_cpl_buffer.u_output.ha_cpl_data[305]_reg/CLK, over both corners
   finish: cells 79504, cell area 12146.1 um2

Against S24 (-115.1 ps and -128.5 ps on the tree's estimate), setup lost about 200 ps and hold about 110 ps. Three causes show in the reports and were not separated: no repair ran after the tree, the tree was built for wires on M5 (``set_wire_rc -clock -layer M5``) but its nets were routed without their non-default rules on M4 to M7, and the clock port's net, which feeds the partitions' buffer chains and the register tree's delay buffers, reaches 302.6 ps of slew at the port. The worst setup path ends at bank 3's write pins from a staging head register. The top is not fit for tape-out in this state, and its sign-off run lists every miss.

Flat timing and scan shift on S26
---------------------------------

``scripts/flat_timing.py`` linked the final netlists of both levels (the top's and P8's from their sign-off runs) with each level's extracted parasitics for every copy, in nine sessions of about three minutes each. It fails, as the top's own timing does:

.. code-block:: text

   mode     corner  setup   hold    setup TNS  setup ends  hold ends
   func     SS      -322.3  -239.9  -739388.5  4866        1825
   func     TT      -195.5  -212.2  -522.8     25          2579
   func     FF      -115.1  -191.3  -115.1     1           4339
   shift    SS      599.7   -239.9  0.0        0           1825
   capture  FF      804.8   -191.3  0.0        0           4339
   FLAT TIMING FAIL

Of 324 boundary rows (port groups by mode, corner and copy), 107 hold their budget and 217 do not. Most misses are the top's hold share at the partitions' inputs and the top's setup share on scan and ``ll_req`` paths, which follow the tree's spread and the missing repair. The partition's own shares mostly stand. The full table is in ``build/flat/report.txt``.

``scripts/scan_shift.sh kamenz_sched`` on the final netlists of both levels flushed all ten chains (32,301 flops: the top's 12,307 on ``clk`` and 1,042 on ``ring_clk``, and 4,606 and 132 in each partition), in 361 s.

``scripts/check_targets.py --level kamenz_sched`` passed the keep-out in the layout and the GDS, the SLVT share and the clock-pin slew, and failed the IR share, since the top's sign-off report did not yet exist when it ran.

Sign-off on S26
---------------

``signoff run signoff/kamenz_sched.toml -j 12`` ran on S26 with the partition's run of P8 in ``build/signoff/kamenz_port``, and was stopped with the session while the timing audits of the SDC were still running. The table gives the checks that it had finished:

=============  ======  ==========================================================================
Check          Result  Figure
=============  ======  ==========================================================================
lock, design   PASS
bench          PASS    16 of 16
coverage       PASS
equiv, rtl     PASS    compared with scan_en = 0
gatesim        PASS    24 of 24
grid, power    PASS
placement      PASS
macros         PASS    11 of 11
parasitics     PASS
corners        PASS    14 of 14
mutants        OPEN    the command's mutated netlist does not build (pending, tool)
structure      FAIL    the allow of a constant at ``ll*_req_data[55]`` matched nothing, since the top sees the partition only through its view; the entry is dropped
crossings      FAIL    984 map crossings unlisted (the entry names ``g_range``, the registers are ``field_value`` and ``map_inverted``), the staging overflow bits ORed ahead of a synchronizer, and ``ring_rst_n`` into the partitions' pins
lvs            FAIL    49 shorts, the router's shorts at bank 4's pin corner, some to VDD
electrical     FAIL    604 pins over 320 ps of slew at SS, 58 at TT, 16 at FF
slack          FAIL    setup -322.3 ps SS, -52.2 ps TT; hold -239.9 ps SS, -212.2 ps TT, -191.3 ps FF
ir             PASS    1.81% on VDD, 1.77% on VSS (limit 2.2%), over the 20 supply pin shapes on M9
drc            FAIL    46 markers in 267 of 1,333 windows (M4.S.1, M4.S.2, M5.S.2, V4.S.1-2-3), all at bank 4's pin corner
=============  ======  ==========================================================================

A second full run, ``signoff run signoff/kamenz_sched.toml -j 6`` on commit ba99ce4 (the map entry renamed and the stale allow dropped), ran to its verdict in 2 h 52 min, of which the timing audits of the SDC took about 1 h 45 min, one mode after another:

.. code-block:: text

   OPEN  crossings    7 of 9 items passed, 319 s
   FAIL  clocks       20 of 24 items passed, 9566 s
           fail port_skew/func/SS/clk: 0.063512 ns (at most 0.0588), u_cpl_buffer.u_output.ha_cpl_data[514]_reg/CLK at 0.7355, mean 0.799; 5 of 646 port registers over
           fail slew/func/TT: 301.06 ps (at most 60), u_cpl_buffer.u_output.ha_cpl_data[305]_reg/CLK; 56 of 13353 pins over
   FAIL  routing      4 of 27 items passed, 10341 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail kamenz_port: build/signoff/kamenz_port/report.json says PASS, but changed since: rtl/kamenz_bank_arbiter.v, rtl/kamenz_cpl_buffer.v, rtl/kamenz_stage_fifo.v
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL kamenz_sched (not signed off): 20 passed; failed: routing, clocks, levels, record; open: mutants, crossings, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, faults

Structure now passes, and so do the SDC audits (sdc, constrained, exceptions), ir (1.81% and 1.77%) and goals. Crossings keeps two misses: the ORed overflow bits, and the raw resets at the partitions' pins (the reset scheme allows only synchronizer chains, and a macro pin is none). The routing check lists the router's own violations at bank 4's pin corner. The clocks check fails on the clock-pin slew at TT (301.1 ps against 60 ps) and on the skew of five ``ha_cpl_data`` registers against the port mean (63.5 ps against 58.8 ps). Levels fails because the partition's sign-off run of P8 predates the staging change of the top's RTL, whose files the partition's bench also reads, and record because no top run has been recorded. The failures of clocks, routing and record now have pending rows; the RTL change and the crossing entry that the crossings report asks for are in commits 54278db and bed6f73, and the partition's run was repeated on the current RTL and passed ("Sign-off repeated on the current RTL (P8)" in the partition's record).

The grid check alone took 25 minutes, and placement, LVS and crossings ended after 38 to 44 minutes, so ``patience = 4`` in ``signoff/kamenz_sched.toml`` is needed. Each failing check is in ``signoff/pending`` with its figure.

Channel-mouth blockages (S27)
-----------------------------

In S25, 461 of the 600 overflow counted in the congestion report, and in S26 all 417 of the detailed router's violations, lay within 15 um of the south mouths of the two inner pairs' channels (pairs 1 and 2, x = 152 and 259 um at y = 165 um). S27 tried partial placement blockages at 40% cell density, 42 x 12 um, at both mouths of every pair's channel, on the RTL of commit 54278db. The detailed placer takes every blockage as hard and failed on the taps inside them (``DPL-0004``, 313 taps out of rows), so the top's global placement wrapper took them off once the global placer had spread the cells. The tree stage also gained a buffer at each clock port (below). S27 is ``make route-global LEVEL=kamenz_sched`` with eight threads:

.. code-block:: text

   place_detail: worst slack max -23.52
   place_detail: cells 73651, cell area 11516.5 um2
   cts: SS setup WNS -128.8 ps TNS -5003.1 ps, hold WNS -189.3 ps TNS -33827.2 ps
   cts: FF setup WNS 292.0 ps TNS 0.0 ps, hold WNS -112.9 ps TNS -62587.4 ps
   cts: worst clock pin slew 136.2 ps at u_map_node.ring_out_data[35]_reg/CLK
   route_global: overflow 1959 in build/kamenz_sched/reports/route_global_congestion.rpt
   Total         10092804       2815151           27.89%            18 / 19 / 2008
   route_global_before_repair: SS setup WNS -615.8 ps TNS -668724.0 ps, hold WNS -286.4 ps TNS -110078.6 ps

The overflow tripled and moved into the band itself, between x = 140 and 320 um and y = 120 and 180 um, with 438 in one 20 um bin at x = 240 um, y = 120 um, over partition 2 and the keep-out's gap. The likely cause is that the cells pushed out of the mouths packed the rest of the band, which holds the staging FIFOs and the write muxes; the cell density of the band was not measured. The run was stopped during repair and the blockages were dropped. A taller band, which moves the bank row and the north strip, was not tried.

The tree of S27 was read before the run was stopped, with the tree's wire estimate at SS. The port buffer took the registers' mean arrival of ``clk`` from 724.6 ps (S24) to 603.2 ps, since the port's net had carried about 200 um of wire behind the SDC's driving cell. The ``clk`` registers behind clock gates arrive mostly from 550 to 625 ps and the others from 600 to 675 ps, and 134 registers arrive from 725 to 775 ps: those of the leaves beside which the banks hang, whose last delay buffer (a BUFx4) also drove the wire to the bank's buffer (76 ps on ``clkleaf_65`` before bank 0's leaf). The worst hold path launches behind a gate at 514.6 ps and captures on such a leaf at 773.5 ps, early and late derates included. The two trees that the builder makes, one for the gates and one for the registers, part at the root, so the check gets 5.2 ps of reconvergence credit.

Port buffers and the routed RTL change (S28)
--------------------------------------------

S28 is ``make gds LEVEL=kamenz_sched`` on commit 85b9be8 (the registered overflow bit, no blockages), with eight threads up to the tree and 14 from the global route on, and ``ROUTE_DETAIL_VIOLATIONS_ALLOWED=1``. The tree stage puts a BUFx12 beside each clock port, which takes the port's loads, and makes the last delay buffer before each bank's leaf a BUFx12:

.. code-block:: text

   place_detail: worst slack max -50.59
   place_detail: cells 73064, cell area 11456.8 um2
   cts: clk leaves round 0, target 574.8 ps at SS, 806 leaves from 412.8 to 586.8 ps, 41 gates and 198 leaves delayed
   cts: clk leaves round 4, target 574.8 ps at SS, 806 leaves from 560.5 to 718.9 ps, 0 gates and 0 leaves delayed
   cts: clk port drives clkport_root_clk, which takes its 2 loads
   cts: clkleaf_435 before clkbuf_leaf_0_clk_regs made BUFx12_ASAP7_75t_L
   cts: clk round 1, top registers 612.5 ps at SS, partitions' registers 600.0 604.1 606.8 612.8 ps
   cts: SS setup WNS -92.8 ps TNS -11975.3 ps, hold WNS -127.7 ps TNS -17019.9 ps
   cts: FF setup WNS 283.0 ps TNS 0.0 ps, hold WNS -96.5 ps TNS -25985.8 ps
   cts: worst clock pin slew 169.3 ps at u_cpl_buffer.u_output.ha_cpl_data[338]_reg/CLK

Against S24, the registers' mean arrival of ``clk`` fell from 724.6 to 612.5 ps, the worst hold stayed (-127.7 against -128.5 ps at SS) and its sum fell from 29.9 to 17.0 ns; the worst setup is 22 ps better and its sum 9.5 ns worse. Placement, on the RTL with one more register, came out 29 ps worse than S23 (-50.6 against -21.1 ps).

The global route was first run with repair: ``repair_design`` and the bounded setup and hold repair inside an incremental route, as the partition does. On the top, ``repair_design`` printed only its first progress line in 25 minutes (84,339 nets to check) and was stopped. The timing that it read first, on the global route's parasitics, shows how far the placement estimate is from the routed top:

.. code-block:: text

   route_global: overflow 526 in build/kamenz_sched/reports/route_global_congestion.rpt
   Total         10092971       2834537           28.08%            13 / 10 / 564
   route_global: SS setup WNS -383.5 ps TNS -631866.5 ps, hold WNS -179.8 ps TNS -30956.9 ps
   route_global: FF setup WNS 142.0 ps TNS 0.0 ps, hold WNS -151.1 ps TNS -66323.6 ps

The script now writes the global route without repair and reads this timing out, and the second session gave the same lines. On S24's tree, S26 went from -115.1 ps after the tree to -322.3 ps after extraction; here the global route alone already reads -383.5 ps and a setup sum of -631.9 ns, against -92.8 ps and -12.0 ns on the tree's placement estimate, so most of the loss shows before detailed routing. Repair at this size needs a faster path than the resizer's incremental route (for instance repair on placement parasitics with a wire estimate fitted to the global route, or a repair bounded by net count).

The detailed router, with the same 12 iterations and 14 threads, took 1 h 24 min (beside the partition's sign-off run for 26 minutes) and left 13 violations, against 417 in S26:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 41170.
   [INFO DRT-0199]   Number of violations = 9975.
   [INFO DRT-0199]   Number of violations = 8872.
   [INFO DRT-0199]   Number of violations = 467.
   [INFO DRT-0199]   Number of violations = 146.
   [INFO DRT-0199]   Number of violations = 61.
   ...
   [INFO DRT-0199]   Number of violations = 13.
   route_detail: 13 violations left by the router

Three are M3 spacing at the lower edges of banks 1, 4 and 6 (y = 164.98 um), and ten lie on partition 2's upper edge at x = 240 to 244 um, y = 131 um: one net (``_03279_``) shorted to the partition's obstruction on M2 to M6, and a VDD and a VSS short on M6. The corner of bank 4, which held 413 violations in S26, holds one. Finish and GDS:

.. code-block:: text

   final: SS setup WNS -431.5 ps TNS -740862.2 ps, hold WNS -158.2 ps TNS -35215.4 ps
   final: FF setup WNS 130.9 ps TNS 0.0 ps, hold WNS -145.2 ps TNS -79525.8 ps
   finish: worst clock pin slew 159.6 ps at u_cpl_buffer.u_output.ha_cpl_data[338]_reg/CLK, over both corners
   finish: cells 79393, cell area 12123.5 um2
   finish: SLVT 10.9% of cells
   gds: removed 1 shapes of layer 31/0 from kamenz_sched, box (194.407, 0.000) to (234.407, 40.000) um

Against S26, the worst clock-pin slew halved (159.6 against 321.1 ps), hold improved by 82 ps at SS and 46 ps at FF, and setup is 109 ps worse; S28's global route already read -383.5 ps, and S25's was not read. No repair ran after the tree in either run, so these figures judge the tree and the routing, not a closed design.

Own checks on S28
-----------------

``scripts/scan_shift.sh kamenz_sched`` on the final netlists of S28 and P8 flushed all ten chains (the top's ``clk`` chain now holds 12,308 flops with the overflow register) in 373 s. ``scripts/check_targets.py --level kamenz_sched --only channels,keepout_layout,keepout_gds,slvt,clock_tree,clock_slew`` passed five of six:

.. code-block:: text

   check_targets: [channels] channel between u_port1 and u_port2: 52.22 um, limit 12 um
   check_targets: [keepout_gds] 0 shapes inside on any layer, limit 0
   check_targets: [slvt] SLVT share 10.9%, limit 35%
   check_targets: [clock_tree] SS clk: 12,322 sinks (8 macro pins, 4 partitions, 12,310 registers), insertion 615.7 to 806.8 ps, mean 676.5 ps, skew 191.1 ps (extracted parasitics)
   check_targets: [clock_tree] SS clk: the partitions' mean arrival is -15.9 ps from the top's registers' mean (Budgets assumes at most 50 ps, not judged)
   check_targets: kamenz_sched: FAIL, 5 of 6 checks passed

On S26 the same tree figures were 741.8 to 990.9 ps and 249.1 ps of skew. The GDS keep-out check now passes, since the marker layer is gone. The IR share was read on S26 once both levels' reports existed: 1.81% at the top and 0.70% in the partition, 2.51% of the 3% allowed (``--only ir_share``, PASS).

Partial sign-off on S28
-----------------------

A full run of the top takes about three hours (S26), so S28 had a partial one: ``signoff run signoff/kamenz_sched.toml --only equiv,structure,crossings,lvs,drc,routing,slack,electrical,levels -j 11 --out build/signoff_s28``, with the partition's run on the current RTL in ``build/signoff/kamenz_port``. The checks that it had finished when this record was written (routing was still checking its tiles, and levels is judged at the end):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 60 s
   PASS  structure    7 of 7 items passed, 66 s
   FAIL  crossings    10 of 11 items passed, 390 s
           fail pending/*: nothing fails under the pending row kamenz_sched:crossings: remove the row
   OPEN  lvs          6 of 7 items passed, 848 s
           fail shorts: 2 shorts: VDD to net11516, VSS to _03279_
   OPEN  drc          3 of 5 items passed, 2112 s
           fail rule/M6.AUX.3: 4 of 'M6 may not bend' at (241.61, 131.14) in kamenz_sched, (241.61, 131.17) in kamenz_sched, (243.32, 131.46) in kamenz_sched and 1 more
           fail rule/V6.S.1-2-3: 1 of 'Min. spacing between V6 : 45nm' at (243.38, 131.47) in kamenz_sched
   OPEN  electrical   10 of 19 items passed, 2954 s
           fail slew/func/SS: 648 pins over; worst u_decoder0.out_request[50]_reg/D 0.6271 ns (at most 0.32), _73948_/A1 0.5939 ns (at most 0.32)
   OPEN  slack        43 of 54 items passed, 2956 s
           fail setup/func/SS: -0.43145 ns (at least 0), u_decoder0.s1_range[2]_reg/QN to g_steer[1].u_fifo.request_inverted[0]_reg/D; 4458 of 30534 endpoints miss, by 740.9 ns in all
           fail hold/func/SS: -0.15822 ns (at least 0), u_cpl_buffer.g_port[1].u_stage.g_slot[2].value[127]_reg/QN to u_cpl_buffer.g_port[1].u_stage.head_data_inverted[123]_reg/SI; 1023 of 29543 endpoints miss, by 35.38 ns in all
           fail hold/func/FF: -0.14518 ns (at least 0), u_cpl_buffer.g_port[1].u_stage.g_slot[2].value[127]_reg/QN to u_cpl_buffer.g_port[1].u_stage.head_data_inverted[123]_reg/SI; 4085 of 29543 endpoints miss, by 79.19 ns in all

Every crossing of the top now has its scheme's structure: the only failure left in crossings is its stale pending row, which is removed. LVS and DRC now fail only where the router left its shorts on partition 2's edge. Setup at TT is -78.1 ps (446 endpoints). The pending rows of lvs, drc, slack, electrical and routing carry S28's figures; clocks keeps S26's, since this run left it out.

``scripts/flat_timing.py --top-netlist build/signoff_s28/layout/final.v --top-spef build/signoff_s28/parasitics/CORNER.spef --out build/flat_s28 --jobs 5`` then linked S28's netlist and parasitics with P8's, in sessions of about five minutes each. It fails, with the top's own worst slacks:

.. code-block:: text

   mode     corner  setup   hold    setup TNS  setup ends  hold ends
   func     SS      -431.5  -158.2  -740897.2  4459        1023
   func     TT      -78.1   -150.0  -4448.0    446         2197
   func     FF      130.9   -145.2  0.0        0           4119
   shift    SS      842.4   -158.2  0.0        0           1023
   capture  FF      1008.3  -145.2  0.0        0           4119
   FLAT TIMING FAIL

Of the 324 boundary rows with a budget, 126 hold it and 198 do not (S26: 107 and 217). The misses are mostly the top's share: of the reasons that the report gives, 151 are the top's setup share, 78 the top's hold share, 22 the partition's hold share and 6 the partition's setup share (a row can give two).

Full sign-off on S28
--------------------

``signoff run signoff/kamenz_sched.toml -j 6 --record`` on S28 (commit e73f4af, the partition's run on the current RTL in ``build/signoff/kamenz_port``) ran to its verdict in 2 h 51 min:

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 1100 s
   OPEN  lvs          6 of 7 items passed, 1462 s
   OPEN  electrical   10 of 19 items passed, 4038 s
   OPEN  slack        43 of 54 items passed, 4044 s
   OPEN  drc          3 of 5 items passed, 4649 s
   OPEN  clocks       18 of 24 items passed, 9140 s
           fail port_skew/func/SS/clk: 0.080504 ns (at most 0.0588), u_cpl_buffer.u_output.ha_cpl_data[130]_reg/CLK at 0.7165, mean 0.636; 2 of 646 port registers over
           fail slew/func/TT: 148.61 ps (at most 60), u_cpl_buffer.u_output.ha_cpl_data[338]_reg/CLK; 34 of 13354 pins over
   PASS  ir           2 of 2 items passed, 9607 s
   OPEN  routing      4 of 13 items passed, 10238 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row kamenz_sched:record: remove the row
           note: 17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL kamenz_sched (not signed off): 22 passed; failed: record; open: mutants, routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

Every check that missed is on the pending list except record, which failed only because its pending row was stale once the run recorded the top's figures. The row is removed and the figures are committed (commit 5e0358f). The run was then repeated without ``--record`` on commit 5e0358f, and took 2 h 27 min:

.. code-block:: text

   OPEN  lvs          6 of 7 items passed, 2029 s
   OPEN  electrical   10 of 19 items passed, 2677 s
   OPEN  slack        43 of 54 items passed, 2678 s
   OPEN  drc          3 of 5 items passed, 4299 s
   OPEN  clocks       18 of 24 items passed, 8064 s
   OPEN  routing      4 of 13 items passed, 8830 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN kamenz_sched (not signed off): 23 passed; open: mutants, routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

Its figures are those of the first run. Against S26, levels now passes (the partition's run is on the current RTL), crossings passes, the clock-pin slew at TT halved (148.6 against 301.1 ps, 34 pins over) and the port skew of ``clk`` is over its limit at two registers instead of five, but by more (80.5 against 63.5 ps at SS). The mutants check was tried again and failed as before, with the same syntax error in its mutated netlist.

Hold on S28, traced
-------------------

All hold misses on S28's extraction were listed by endpoint (``find_timing_paths -path_delay min``, one path an endpoint, SS and FF):

=======  =========================  =========================  ====================
Corner   Scan inputs (SI)           Data inputs (D)            Other
=======  =========================  =========================  ====================
SS       660, worst -158.2 ps       354, worst -120.0 ps       9, worst -16.1 ps
FF       2,565, worst -145.2 ps     1,046, worst -126.0 ps     478, worst -41.2 ps
=======  =========================  =========================  ====================

The others at FF are mostly the banks' write data pins. The worst path launches from a staging slot register behind its slot gate, whose clock pin sees 562.6 ps at SS, and captures at a head register of the same port behind the head gate at 806.5 ps. Behind the head gate, the tree's second level (``clkbuf_1_1__f_..._head_clk``) drives 69.6 fF of extracted net, and the leaf buffer after it takes 198.6 ps with its input wire, while its own net carries 7.8 fF to 21 registers. The head registers of each port (307) are spread over a long net, and the tree was built on its placement estimate. Hold buffers cannot close this: the tree stage already stopped at its cap of 5% of the instances in buffers (4,112). The fix belongs in the tree: a shorter second level behind the head gates, balanced against the slot gates.

Wire estimate against extraction
--------------------------------

On S28's routed layout, the placement estimate (``estimate_parasitics -placement`` with the platform's signal wire RC) and the flow's extraction give, at SS:

==================================  ==========  ============  =========================================
Parasitics                          WNS (ps)    TNS (ns)      worst extracted path, same endpoints (ps)
==================================  ==========  ============  =========================================
placement estimate, RC x 1.0        -122.9      -62.4         -37.2
placement estimate, RC x 1.5        -423.5      -974.1        -276.2
placement estimate, RC x 2.0        -1,035.2    -2,793.5      -557.1
extraction                          -431.5      -740.9        -431.5
==================================  ==========  ============  =========================================

On the worst path the extracted load of several nets is two to three times the estimate (8.5 against 24.7 fF, 14.7 against 30.1 fF) and the wire delays to far pins reach 85 ps, as routed nets run round the partitions and banks. Scaling resistance and capacitance by 1.5 brings the worst slack to the extracted one; the sum overshoots and the single path stays short. The repair ECO below uses the factor of 1.5 for the nets that it changes.

Repair ECO on the routed top (S29 to S31)
-----------------------------------------

``flow/kamenz_sched/eco_repair.tcl`` (``make ... TOP_ECO=repair``) extracts the routed database in a session of its own (``eco_extract.tcl``, since extraction drops the router's patches), reads the extraction at SS and FF over a placement estimate with the wire RC raised 1.5 times, runs ``repair_design`` and a bounded ``repair_timing -setup``, legalizes only new and resized cells (the others locked), takes the wires off every net of an added, resized or moved cell and off the nets of the router's violations, and routes globally again; ``eco_route.tcl`` then routes in detail. The default build of the top keeps the pass-through ECO, so that ``make`` still builds S28.

S29 ran it on S28 with a repair of the worst 5% of the violating endpoints, inside an incremental global route, with eight threads:

.. code-block:: text

   eco_before: SS setup WNS -431.5 ps TNS -740862.2 ps, hold WNS -158.2 ps TNS -35215.4 ps
   [INFO RSZ-0034] Found 338 slew violations.
   [INFO RSZ-0038] Inserted 544 buffers in 338 nets.
   eco_design: SS setup WNS -431.4 ps TNS -685482.9 ps, hold WNS -158.2 ps TNS -35253.7 ps
   [INFO RSZ-0099] Repairing 206 out of 4125 (5.00%) violating endpoints...
       final |       3 |    1048 |       76 |      7 |    50 |    +0.0% | -241.195 |   -12870.2 |  -136874.9 |   2943 | u_cpl_buffer.u_output.flight_fields\[10\]_reg/D
   eco_setup: SS setup WNS -241.2 ps TNS -136874.9 ps, hold WNS -158.2 ps TNS -30486.0 ps
   eco: 07:04:40 625 cells added, 1 removed, 205 resized or moved, 719 swapped to another Vt
   eco: 07:04:40 1505 nets to route again (5 from the router's violations), 880 wires taken off

``repair_design`` took one minute and ``repair_timing`` eleven. The slacks after repair rest on the raised estimate for the changed nets. The detailed router worked on every tile again (its track assignment took all 498,397 vertical wires, as in the first route) and was killed by the kernel for want of memory at 60% of its first iteration (27.1 GB, beside the sign-off run of S28). S30 repaired the worst 20% inside the incremental route and stopped after 20 minutes with ``GRT-0703`` (no segment connects to a pin's position). The script now opens no incremental route: after the edits it runs the global route stage's own route again, which routes only the nets without wires.

S31 repaired the worst 10% with at most 800 iterations:

.. code-block:: text

   [INFO RSZ-0099] Repairing 412 out of 4125 (10.00%) violating endpoints...
       final |       5 |    1385 |      125 |     13 |   140 |    +0.0% | -241.195 |   -12651.5 |  -129766.3 |   2562 | u_cpl_buffer.u_output.flight_fields\[10\]_reg/D
   eco_setup: SS setup WNS -241.2 ps TNS -129766.3 ps, hold WNS -158.2 ps TNS -30492.6 ps
   eco: 08:26:57 680 cells added, 3 removed, 281 resized or moved, 856 swapped to another Vt
   eco: 08:26:57 1725 nets to route again (5 from the router's violations), 1044 wires taken off
   Total          7630496         99461            1.30%             2 /  0 /  2
   [INFO GRT-0018] Total wirelength: 66065 um

The repair took 17 minutes and reached the same worst slack as S29: the worst path that it leaves is the enable of port 1's head gate (-230.7 ps at its last progress line), which sizing and buffering do not shorten. The global route of the 1,725 nets took four minutes, with an overflow of 2.

The first detailed route of S31 (eight threads, beside the sign-off run of S28) reached 17,303 violations after its first iteration and 159 after its fourth, and then stopped in its connectivity check with ``DRT-0206``: 19 nets had a pin that no wire reached (``Error: _02829_ 1 pin not visited``). On these nets the repair had swapped the input pins of a cell (140 pin swaps in all), which keeps the cell's place and master, so the script had kept their wires. The script now compares every net's pins before and after the repair and routes again each net whose pins changed: 117 more nets on the second run of S31, 1,842 in all, 1,161 wires taken off. The second detailed route of S31 reached 16,625 violations after its first iteration and was stopped during its second, unfinished, since it would not end in the time left; its result, the finishing stage and a sign-off run on it are open. The repair ECO stays out of the default build until a routed result of it has been extracted and judged.
