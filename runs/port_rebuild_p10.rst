Partition rebuild with strong output drivers and the hold margin at the ports (P10, P11)
========================================================================================

P9 closed the partition on the new budgets except for setup at the beat outputs, and it grew by 7,903 cells over P8. Both were traced before P10:

- P9's worst path after its ECO ends at ``cpl_data[203]``, one of the outputs that the top loads with 45 fF. Its port buffer is a BUFx3, which took 123.6 ps and gave 240 ps of slew into that load (``reports/eco_setup_paths.txt`` of P9). The resizer did not size the port buffers up.
- P9's tree database holds 11,853 hold buffers (``hold*``, BUFx2 regular Vt) against 4,210 in P8's, with every other cell type within a few percent, so the growth is the hold margin of 30 ps, which P9 applied to every endpoint. Most of those endpoints are internal scan paths. The margin was raised because flat timing of S28 read the partition's input paths up to 14 ps short of their hold share, a boundary effect.

P10 is ``make route-detail LEVEL=kamenz_port THREADS=6`` on commit f4f0173, in a build folder of its own, and then the timing ECO, finishing, GDS and views of commit bc2b43e (``make -o route-detail gds views LEVEL=kamenz_port THREADS=6`` in a copy of that folder), with these changes:

=========================================  ======================  ======================
Setting                                    P9                      P10
=========================================  ======================  ======================
Output port buffers                        ``buffer_ports``'s      BUFx6f (regular Vt),
                                           default, sized by       ``flow/kamenz_port/
                                           repair                  place_detail.tcl``
Hold margin of the repairs, inside         30 ps                   10 ps
Hold margin at the budgeted ports          30 ps                   30 ps: 20 ps more by
                                                                   ``flow/kamenz_port/
                                                                   hold_margin.tcl``
Hold misses left after the Vt ECO          stop the stage          left to sign-off, unless
                                                                   the swaps made or worsened
                                                                   them
=========================================  ======================  ======================

The boundary margin adds a second minimum arrival, 20 ps earlier, at every budgeted input, and a second minimum output delay, 20 ps later, at every budgeted output, against the SDC's own reference pins (``set_input_delay -min -add_delay``). On P9's tree database this moved the hold slack of the ``ll_rsp_data`` input paths and the ``cpl_data`` output paths by exactly 20 ps and left every setup figure unchanged. It applies only in the repairs of the tree and the global route; the stage reports and sign-off read the SDC alone.

Stage lines
-----------

.. code-block:: text

   place_detail: worst slack max -2.11
   place_detail: cells 31463, cell area 4428.5 um2
   hold_margin: 20 ps more at 402 inputs and 380 outputs
   cts: SS setup WNS -3.6 ps TNS -33.8 ps, hold WNS -74.5 ps TNS -190.8 ps
   cts: FF setup WNS 164.2 ps TNS 0.0 ps, hold WNS -75.6 ps TNS -211.2 ps
   route_global: overflow 0 after repair
   route_global: SS setup WNS -11.6 ps TNS -322.1 ps, hold WNS 15.9 ps TNS 0.0 ps
   route_global: FF setup WNS 145.0 ps TNS 0.0 ps, hold WNS -23.6 ps TNS -23.6 ps
   route_detail: 0 violations left by the router

The hold figures of the tree and global route stages include the boundary margin. The tree's database holds 38,063 cells (P9: 44,897), and 420 hold buffers were inserted there. The detailed router took 1 h 53 min with six threads (P8: 1 h 52 min, P9: 3 h 44 min), with 9,808, 1,394, 1,019, 39, 11, 3, 3 and 0 violations after its iterations.

One hold miss the repairs could not mend
-----------------------------------------

The global route's hold repair ended with ``RSZ-0064`` (unable to repair all hold checks within margin), and one endpoint stayed short: ``req_data[67]`` into the address pin ``waddr_in[6]`` of way 1's queue SRAM, whose hold time is 50 ps. The same input also feeds ``queues_empty_reg``, whose setup slack is 22.9 ps at SS, while the SRAM branch has 383.1 ps. On the extracted layout, before any ECO:

.. code-block:: text

   eco_before: SS setup WNS -3.4 ps TNS -6.1 ps, hold WNS 20.9 ps TNS 0.0 ps
   eco_before: FF setup WNS 147.6 ps TNS 0.0 ps, hold WNS -14.8 ps TNS -14.8 ps
   req_data[67] -> fanout635 -> hold14581 -> hold14730 -> g_way[1].u_way.u_sram.u_macro/waddr_in[6]: -14.79 ps at FF

The resizer's reason for leaving it was not traced.

A hold ECO on the routed layout was tried (commit 0341dbd) and taken out again (commit 4d86dae). The ECO stage listed the misses left after its Vt swaps with the delay that each needs, and ``flow/eco_hold.tcl`` put a chain of BUFx2 (regular Vt) in front of each listed pin, one for each 10 ps, legalized them with every other cell locked, took the wires off the four changed nets and ran the detailed router again:

.. code-block:: text

   eco: hold miss -14.8 ps at g_way[1].u_way.u_sram.u_macro/waddr_in[6]
   eco_hold: 3 x BUFx2_ASAP7_75t_R in front of g_way[1].u_way.u_sram.u_macro/waddr_in[6] for 24.8 ps
   eco_hold: 3 new buffers, 4 nets to route again
   [INFO DRT-0199]   Number of violations = 1555.
   [INFO DRT-0199]   Number of violations = 1553.
   Viol/Layer          M1     M2     M3
   Metal Spacing      637    915      1

The router worked over every tile again, at 19 minutes an iteration and 12 GB, and found 1,555 spacing markers on M1 and M2 where the first route had left none. It held 1,553 after its first iteration and had not ended its second after 50 minutes, so it was stopped. Where the markers lie and why the incremental route raised them was not traced. The ECO stage now stops only on a hold miss that its Vt swaps made or worsened, and leaves one that was there before them to sign-off, as below.

Result
------

The ECO's 18 Vt swaps take SS setup on the flow's extraction from -3.4 ps to +2.8 ps and leave hold as it was:

.. code-block:: text

   eco: 18 cells swapped to another Vt
   eco: SS setup WNS 2.8 ps TNS 0.0 ps, hold WNS 20.9 ps TNS 0.0 ps
   eco: FF setup WNS 147.6 ps TNS 0.0 ps, hold WNS -14.8 ps TNS -14.8 ps
   eco: hold at FF misses by -14.8 ps, as before the swaps; left to sign-off
   finish: cells 38231, cell area 5119.5 um2
   finish: utilization 65.6% of 9586.3 um2
   finish: SLVT 7.9% of cells

==============================  ===========  ===========  ===========
Routed partition                P8           P9           P10
==============================  ===========  ===========  ===========
Cells                           37,472       45,375       38,231
Cell area (um2)                 5,007.9      5,615.5      5,119.5
Utilization                     64.4%        70.8%        65.6%
Detailed route                  1 h 52 min   3 h 44 min   1 h 53 min
Setup at SS, flow's extraction  +2.5 ps      -6.8 ps      +2.8 ps
Hold at FF, flow's extraction   +3.8 ps      +20.1 ps     -14.8 ps
==============================  ===========  ===========  ===========

``signoff run signoff/kamenz_port.toml -j 6 --out /var/cache/kamenz-exp/port10a/signoff_p10`` on P10's layout, from a worktree of commit bc2b43e, ended in 17.4 minutes:

.. code-block:: text

   OPEN  slack        48 of 54 items passed, 419 s
           fail hold/func/TT: -0.000447 ns (at least 0), req_data[67] to g_way[1].u_way.u_sram.u_macro/waddr_in[6]; 1 of 10078 endpoints miss
           fail hold/func/FF: -0.013435 ns (at least 0), req_data[67] to g_way[1].u_way.u_sram.u_macro/waddr_in[6]; 1 of 10078 endpoints miss
   OPEN  record       16 of 19 items passed, 0 s
           fail bench_req_latency_cycles: 7, recorded as 6 (within 0.12)
           fail cell_area_um2: 5119.5, recorded as 5007.9 (within 100)
           fail wire_length_um: 2.4035e+05, recorded as 2.351e+05 (within 4.7e+03)
   figures: ... cell_area_um2=5119.5 wire_length_um=2.4035e+05 power_mw=31.201 period_ns=1.176 setup_slack_ns=0.002802 hold_slack_ns=-0.013435 timed_endpoints=31379 ...
   SIGNOFF OPEN kamenz_port (not signed off): 27 passed; open: slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

Setup now passes at every corner (+2.8 ps at SS), and so do lvs, drc, electrical, clocks, ir, gatesim, equiv and the rest. The shift and capture modes fail on the same endpoint as ``func``. The next worst hold path at FF has +5.9 ps (``u_config.maximum[12]_reg`` to ``g_way[2].u_way.u_limit.underflow_reg``, from sign-off's hold report). The record check compares with P8's recorded figures: the cell area is 111.6 um2 over its band and the wire length 5,250 um over, and the request latency of 7 cycles came with the decoders' stage 2 registers after P8 was recorded. A run of the same command on an older GDS of the same folder, before ``make gds`` had written P10's (run ``signoff`` in ``port10a``), failed lvs on that stale file and is not counted. P8 therefore stays the signed-off partition, and the pending rows ``kamenz_port:slack`` and ``kamenz_port:record`` now carry P10's figures. The top's runs S37 to S39 still read P9's global-route views; P10's final views are in its build folder and no top run has used them yet.

Hold endpoint mended at the global route (P11)
----------------------------------------------

The partition's global route stage (``flow/route_global.tcl``, commit 4daa039) now mends the hold endpoints that its repair leaves: each gets one BUFx2 at a time in front of its own pin until its hold slack reaches the 10 ps margin at every corner (boundary margin included), and the stage stops if a buffer would take the pin's setup slack under the margin or eight buffers do not reach it. The repair buffers at the driver, and here the driver also feeds ``queues_empty_reg``, whose setup slack is 22.9 ps, so the repair left the SRAM's pin. P11 is ``make gds views LEVEL=kamenz_port THREADS=6`` in P10's build folder: every stage up to the tree was up to date, and the global route repeated P10's to its repair, then logged:

.. code-block:: text

   route_global: hold endpoint g_way[1].u_way.u_sram.u_macro/waddr_in[6], hold -25.6 ps, setup 356.2 ps after 0 buffers
   route_global: hold endpoint g_way[1].u_way.u_sram.u_macro/waddr_in[6], hold -12.3 ps, setup 323.6 ps after 1 buffers
   route_global: hold endpoint g_way[1].u_way.u_sram.u_macro/waddr_in[6], hold -1.1 ps, setup 298.0 ps after 2 buffers
   route_global: hold endpoint g_way[1].u_way.u_sram.u_macro/waddr_in[6], hold 10.0 ps, setup 272.4 ps after 3 buffers
   route_global: 1 hold endpoints mended after the repair
   route_global: SS setup WNS -11.6 ps TNS -322.1 ps, hold WNS 26.5 ps TNS 0.0 ps
   route_global: FF setup WNS 145.0 ps TNS 0.0 ps, hold WNS 9.0 ps TNS 0.0 ps

The slacks here include the 20 ps boundary margin of ``flow/kamenz_port/hold_margin.tcl``. The detailed route took 1 h 41 min on six threads (9,894, 1,502, 1,032, 6 and 0 violations), and the rest of the flow logged:

.. code-block:: text

   route_detail: 0 violations left by the router
   eco_before: SS setup WNS -2.9 ps TNS -4.9 ps, hold WNS 27.2 ps TNS 0.0 ps
   eco_before: FF setup WNS 136.3 ps TNS 0.0 ps, hold WNS 5.9 ps TNS 0.0 ps
   eco: 29 cells swapped to another Vt
   final: SS setup WNS 2.7 ps TNS 0.0 ps, hold WNS 27.2 ps TNS 0.0 ps
   final: FF setup WNS 136.3 ps TNS 0.0 ps, hold WNS 5.9 ps TNS 0.0 ps
   finish: cells 38234, cell area 5119.7 um2
   finish: utilization 65.6% of 9586.3 um2
   final_views: SS setup -0.5 ps, hold 27.2 ps
   final_views: TT setup 86.4 ps, hold 14.8 ps
   final_views: FF setup 136.5 ps, hold 5.9 ps

The final views' SS session reads setup 3.2 ps worse than the finishing stage, on the view SDC that drives only the data inputs. P11 has three cells more than P10.

Sign-off of P11
---------------

``signoff run signoff/kamenz_port.toml -j 6 --record --out /var/cache/kamenz-exp/port10/signoff_p11``, from a worktree of commit 4daa039 with the pending rows ``kamenz_port:slack`` and ``kamenz_port:record`` taken out, ended in 15.5 minutes:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 328 s
   PASS  electrical   19 of 19 items passed, 328 s
   PASS  clocks       24 of 24 items passed, 868 s
   PASS  mutants      2 of 2 items passed, 926 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=5119.7 wire_length_um=2.4033e+05 power_mw=31.2 period_ns=1.176 setup_slack_ns=0.004223 hold_slack_ns=0.005866
   SIGNOFF PASS kamenz_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed as well: lock, design, placement, size, grid, structure, equiv, lvs, rtl, crossings, parasitics, corners, routing, macros, coverage (98.8% of lines, 98.3% of branches), bench (16 of 16, through the top's bench), power (31.2 mW), gatesim, drc, ir (0.70%), constrained, exceptions, sdc and goals. Setup is +4.2 ps at SS and hold +5.9 ps at FF in every mode; the clock skew is 57.1 ps and the port skew 38.8 ps; mutants 93.3% (28 of 30), 90% in control (18 of 20). The record now holds P11's figures (commit of this record): the request latency of 7 cycles, which came with the decoders' stage 2 registers, the cell area of 5,119.7 um2 and the wire length of 240,331 um, which came with the output drivers and the boundary hold margin. P11 replaces P8 as the signed-off partition, and its final views are the ones for the top.
