Top level: registered permit and crowded flag, early clocks, placement for timing (S40 to S43)
===============================================================================================

S37 (placement density 0.40, tree of C7) read -162.9 ps of setup at SS on its global route's parasitics after repair. This record reads where that miss sits, names the changes that it asked for, and gives the runs that place and route them.

Where S37 missed
----------------

``report_checks -path_delay max -group_path_count 6000 -endpoint_path_count 1 -slack_max 0 -format summary`` at SS on S37's ``grt.odb``, with its global route's SPEF of each corner read back, lists 425 failing endpoints (20.9 ns in all). By start and end:

=====  ==========================================================  ==============================================  ==========
Count  From                                                        To                                              Worst (ps)
=====  ==========================================================  ==============================================  ==========
157    a staging FIFO's count (``g_port[*].u_stage.used``)         the banks' write data pins (``wd_in``)          -137.4
127    partition 3's ``queues_empty``                              the map's copy gate copies (``ENA``)            -77.5
109    a staging FIFO's count                                      other ports' head gate copies (``ENA``)         -135.5
14     a staging FIFO's count                                      the groups' ``written_high`` state              -154.9
6      a staging FIFO's count                                      the banks' address pins                         -72.7
12     others (line selector, lanes, decoders)                     flight fields, decoder and error registers      -80.3
=====  ==========================================================  ==============================================  ==========

The path to ``written_high`` launches at 657.8 ps, behind the matching buffer that the tree puts in front of free registers, and captures at 573.7 ps in the north strip: 84 ps of the miss is skew. Its logic is the compare behind the count (a buffer and an OAI21), 170 ps of wire buffers to the eight arbiters, six levels of arbitration, and 700 ps of select distribution, multiplexer and wire to the far pin. The head gate copies' clock pins sit at the level of the leaf nets, 176 ps before the count's register, and each copy's enable has 48 ps of setup. The map's copy gate takes ``queues_empty`` of the four partitions at 879.9 ps, ANDs it with the top's drain state, and buffers the enable to about a hundred gate copies through four levels (165 ps).

The registers that launch these paths have room on their own inputs. Per register, worst setup slack at SS and hold slack at FF on the same parasitics (probe on S37, ports 0 to 3):

==========================  ===================  =================  ======================  ====================
Register                    Setup at D (ps)      Hold at D (ps)     Setup from Q (ps)       Hold from Q (ps)
==========================  ===================  =================  ======================  ====================
``used`` (3 bits)           265.0 to 425.0       56.4 to 75.2       -154.9 to -134.7        15.6 to 28.0
``head_valid``              358.4 to 563.7       63.7 to 87.7       -139.4 to -99.1         11.1 to 39.0
``head_waited`` (port 0)    454.1                65.9               -96.0                   29.1
``read_slot``               175.7 to 371.2       53.6 to 58.8       +13.5 to +34.6          12.9 to 24.4
``write_slot``              274.2 to 440.7       43.1 to 45.2       +557.2 to +678.3        9.0 to 23.0
==========================  ===================  =================  ======================  ====================

Changes
-------

- RTL (commit 386618e): permit for the map commit comes from a register, so the copy gate's enable starts from flops beside the gate; the copy follows one edge later, with the lanes still closed (specification, "Map commit"). Each staging FIFO's crowded flag comes from a register set from the next count, and equals (used >= 3) at every edge. ``signoff run signoff/kamenz_sched.toml -j 2 --only lock,design,bench,coverage,size`` (run so_bench10) passed the bench (16 of 16 items) and coverage with the request and line latencies at 7 cycles, 1,000 issues and 998 lines per 1,000 cycles; its size figure was read from a stale netlist in the build folder and is not counted. ``python3 scripts/rtl_mutants.py --threads 2`` on the same RTL: 27 of 28 mutants killed, 1 proved equivalent.
- Tree (``flow/kamenz_sched/cts.tcl``): the count, crowded, head valid and head waited registers of each staging FIFO take no matching buffer. In S40 they stayed on their leaf nets, where some lay 50 to 103 um from the leaf buffer and one clock pin saw 204.1 ps of slew. From S41 on, each group of them gets a BUFx6f of its own on the input net of the nearest last-level tree buffer, the one that drives the matching buffers and gate copies.

Runs
----

S40 is ``make -o port-views route-global LEVEL=kamenz_sched THREADS=8`` with the partition's final views of P10, on commit 386618e with the first form of the tree change (uncommitted). S41 runs the committed tree change's ``cts.tcl`` and ``route_global.tcl`` on S40's placement with four threads.

==================================  ================  ================  ================
Stage                               S37               S40               S41
==================================  ================  ================  ================
Placement, setup at SS              -90.0 ps (T6)     -42.1 ps          (S40's)
Placement, TNS                      -26.8 ns          -0.27 ns          (S40's)
Tree, before repair                 -631.4 ps         -429.7 ps         -399.6 ps
Tree, setup after repair            -144.4 ps         -63.9 ps          -92.4 ps
Tree, hold SS / FF after repair     +5.6 / -13.6 ps   +15.1 / -0.1 ps   -2.7 / -5.3 ps
Tree, worst clock-pin slew          67.6 ps           204.1 ps          64.3 ps
Global route, first-pass overflow   490               716               694
Global route, setup after repair    -162.9 ps         -197.4 ps         -254.4 ps (a)
Global route, TNS after repair      -24.2 ns          -17.7 ns          -20.6 ns
Global route, hold SS / FF          0.0 / -46.7 ps    +9.1 / -8.0 ps    +24.1 / -16.8 ps
Global route, slew misses SS        16                23                26
==================================  ================  ================  ================

S40's placement has 78,217 cells and 12,347.1 um2 of cell area (58.0%), and meets the placement bar of -59 ps. Its tree's hold repair stopped at its cap of buffers, as S37's did; S41's inserted 4,430 hold buffers and stopped there (``RSZ-0060``). S40's global route overflows at the south mouths of the channels between the inner bank pairs (x = 140 to 180 um and 240 to 280 um, y = 160 to 180 um), where S25 and S26 overflowed too. Its worst path after repair starts at port 2's head valid register, which sat 65 ps of wire from its leaf buffer with 197 ps of slew at its clock pin, so it launched at 693.5 ps, later than behind a matching buffer; S41's change takes that wire away.

(a) S41's and S43's worst path is the ``ring_rst_n`` max-delay path; their clock group reads -254.4 ps (S41). S41's worst path overall, -389.1 ps at SS and -239.6 ps at FF, is the max-delay path of ``ring_rst_n`` into partition 3's ``ring_rst_n`` pin: after the global route, the BUFx24 that drives the partitions' ring reset carries 157.2 fF, and the pin sees 3,889 ps of slew and 1,290.8 ps of wire delay. The route's own repair left it, among its 26 slew misses. S40, from the same placement, read -8.8 ps on the same kind of path; the cause is not traced.

S41's clock group is led by other launch points of the same arbitration. From port 3's ``head_banks[5]`` (behind its head gate) to group 2's ``written_high[11]`` in the north strip it misses by 254.4 ps, of which about 350 ps is the wire from the band's write-state multiplexer across the bank row. From the line selector's ``read_valid`` into the head gates' enables it misses by 130.1 to 147.8 ps, and each of these paths carries six hold buffers (BUFx2, about 230 ps) that the tree's hold repair put on the shared part of the path: on the tree's placement estimate the path had the setup slack for them, on the global route it has not. The top-20 paths of S37 and S40 carry none, or at most three.

Placement for timing (S42)
--------------------------

The misses that S40 and S41 leave are wire from the band to the banks and across the bank row, and the top was placed by wire length alone. S42 places S40's floorplan (the same netlist and power grid) with ``-timing_driven`` added to the top's global placement (a trial wrapper, committed as ``flow/kamenz_sched/place_global.tcl`` in c2ba16f), and then runs the committed tree and global route stages with four threads: the early registers' buffers of S41, and the tree's hold repair asked to keep 100 ps of setup slack (``flow/kamenz_sched/repair.tcl``; the global route stage sets it to 0). The timing passes converged: global placement took 16 minutes, where an attempt at 72,000 cells on an older netlist and density 0.62 had kept reverting.

==================================  ================  ================  ================
Stage                               S40               S42               S43
==================================  ================  ================  ================
Placement, setup at SS              -42.1 ps          -16.3 ps          (S40's)
Placement, TNS                      -0.27 ns          -0.05 ns          (S40's)
Placement, cells and cell area      78,217, 12,347    69,488, 11,226    (S40's)
Tree, before repair                 -429.7 ps         -302.8 ps         (S41's)
Tree, setup after repair            -63.9 ps          -36.3 ps          (S41's)
Tree, hold SS / FF after repair     +15.1 / -0.1 ps   -93.1 / -102.2    (S41's)
Tree, worst clock-pin slew          204.1 ps          62.8 ps           (S41's)
Global route, first-pass overflow   716               127               694
Before repair, setup at SS          -233.7 ps         -68.9 ps          -411.1 ps (a)
Before repair, hold SS / FF         -46.3 / -133.3    -117.7 / -124.9   -61.7 / -131.6
After repair, setup at SS           -197.4 ps         -19.7 ps          -389.1 ps (a)
After repair, TNS                   -17.7 ns          -0.13 ns          -17.2 ns
After repair, hold SS / FF          +9.1 / -8.0 ps    -0.2 / -16.8 ps   +24.1 / -16.8 ps
After repair, slew misses SS / FF   23 / 18           59 / 48           27 / 14
==================================  ================  ================  ================

S42's placement has 8,729 cells fewer than S40's: the timing passes leave less for the placement's repair to buffer. Its tree stops the hold repair at its cap (3,997 buffers) with hold at -93.1 ps at SS and -102.2 ps at FF on the tree's estimate; the global route's repair adds 2,246 hold buffers and ends at -0.2 ps and -16.8 ps. After the global route's repair the worst setup paths run from the head registers' bank bits (``head_banks``) into the banks' write pins (-19.7 ps), and none of the 20 worst carries a hold buffer. The slew misses sit on nets that the repair buffered: the worst inputs see 760 ps at SS against the limit of 320 ps.

On S42's tree, the worst hold path at FF (-209.8 ps before the global route) is a scan path into a group's ``ready_inverted`` register whose clock passes a tree buffer driving 135 um of wire (``clkbuf_3_6_0_clktap_band_0_net_regs``) and one driving 119 um, with 99 and 100 ps of delay at FF. A list of S42's tree nets by half-perimeter shows 26 register-tree nets over 80 um below the band's taps, up to 167.7 um (``clknet_4_15__leaf_clktap_band_0_net_regs``, 2 pins), all under taps ``band_0`` and ``band_3``, against the 30 um groups that the tree puts its matching buffers and gate copies in. Each tap of the band serves a quarter of the band's sinks taken in order of x, so a quarter also takes the sinks far below the band, in the channels between the partitions; the tree builder then joins them with long nets. A split of the band's sinks by y as well is the next step for the tree, and is not yet tried.

S43 is S41's tree with the global route's hold repair asked to keep 100 ps of setup slack as well (a copy of ``route_global.tcl`` with the margin changed). Against S41 it ends at TNS -17.2 ns instead of -20.6 ns with the same worst paths; the tree of S43, built with the margin, came out as S41's without it. The committed flow keeps the margin at the tree and not at the global route.

S42 meets the condition for the detailed route (overflow 0 after repair, setup and hold within about 30 ps), and is routed in detail with 14 threads (below).

Detailed route and extraction (S42)
-----------------------------------

``flow/kamenz_sched/route_detail.tcl`` on S42's global route, with 14 threads and ``ROUTE_DETAIL_VIOLATIONS_ALLOWED=1``, took 59 minutes for its 12 iterations: 33,363, 5,495, 3,618, 203, 46, 9, 9 and then 1 violation in each of the last five. The one left is an M3 spacing marker between net ``net22305`` and bank 4's obstruction at its lower edge (x = 146.3 um, y = 165.0 um); S28 left 13. The pass-through ECO stage, ``flow/finish.tcl`` (fill, netlists, extraction with the platform's rules, final timing) with six threads, and ``flow/kamenz_sched/gds.sh`` with P11's GDS merged in then logged:

.. code-block:: text

   final: SS setup WNS -12.1 ps TNS -22.8 ps, hold WNS -31.4 ps TNS -1504.1 ps
   final: FF setup WNS 353.5 ps TNS 0.0 ps, hold WNS -24.4 ps TNS -3014.1 ps
   finish: worst clock pin slew 62.2 ps at u_port0/clk, over both corners
   finish: cells 82603, cell area 12694.1 um2
   finish: utilization 58.3% of 129250.6 um2
   finish: SLVT 5.0% of cells
   gds: /var/cache/kamenz-exp/s42/kamenz_sched/final.gds, top cell kamenz_sched, 428.814 x 305.100 um, 218 cells

Against S28 (setup -431.5 ps, hold -158.2 ps at SS on its extraction), the extracted top now misses setup by 12.1 ps, at the paths from port 0's ``head_banks[5]`` into bank 5's write pins, and hold by 31.4 ps at SS, at the home agent's request data inputs (``ha_req0_data[40]`` and its neighbours). 44 pins miss the slew limit at SS, up to 574.4 ps at ``wire32643/A``, on nets that the global route's repair buffered. ``scripts/scan_shift.sh kamenz_sched`` on S42's and P11's final netlists flushed all ten chains (32,458 flops). These are the flow's own figures; the picture ``doc/images/kamenz_sched_routed.png`` is drawn from this GDS by ``flow/image_routed.py``. S42 read the partition views of P10, whose layout differs from P11's by three hold buffers at one input.

Partial sign-off on S42
-----------------------

``signoff run signoff/kamenz_sched.toml -j 6 --only slack,electrical,clocks --out /var/cache/kamenz-exp/s42/signoff_s42``, from a worktree of commit 698bfcb whose build folder holds S42 and P11:

.. code-block:: text

   OPEN  electrical   10 of 19 items passed, 2635 s
           fail slew/func/SS: 44 pins over; worst wire32643/A 0.5744 ns (at most 0.32), _53459_/A1 0.5512 ns (at most 0.32)
           fail slew/func/TT: 35 pins over; worst wire32643/A 0.5353 ns (at most 0.32), _53459_/A1 0.5236 ns (at most 0.32)
           fail slew/func/FF: 32 pins over; worst wire32643/A 0.5165 ns (at most 0.32), _53459_/A1 0.5105 ns (at most 0.32)
   OPEN  slack        44 of 54 items passed, 2637 s
           fail setup/func/SS: -0.012145 ns (at least 0), u_cpl_buffer.g_port[0].u_stage.head_banks[5]_reg/QN to u_cpl_buffer.g_bank[5].u_bank.u_macro/wd_in[203]; 3 of 32062 endpoints miss, by 0.02282 ns in all
           fail hold/func/SS: -0.032442 ns (at least 0), ha_req0_data[40] to u_lanes.lane0_address[40]_reg/D; 71 of 31071 endpoints miss, by 1.575 ns in all
           fail hold/func/TT: -0.02612 ns (at least 0), ha_req0_data[54] to u_lanes.lane0_tag[8]_reg/D; 78 of 31071 endpoints miss, by 1.416 ns in all
           fail hold/func/FF: -0.022968 ns (at least 0), ll3_crd_req to u_port3/ll_crd_req; 302 of 31071 endpoints miss, by 3.054 ns in all

The shift and capture modes fail the same items with the same figures. Setup passes at TT and FF. Sign-off's setup figure at SS equals the flow's (-12.1 ps). The hold misses are the home agent's request inputs into the lane registers and, at FF, the link-layer credit inputs into the partitions, against the SDC's minimum input delays; 302 endpoints at FF miss by 10 ps on average. The slew misses are the nets that the global route's repair buffered. The clocks check had not reported after 58 minutes and was stopped with the run, so this run gives no clocks figure; the flow's worst clock-pin slew on S42 is 62.2 ps over SS and FF.
