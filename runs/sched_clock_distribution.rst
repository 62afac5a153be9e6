Top-level clock distribution
============================

The top's clock tree stage (``make cts LEVEL=kamenz_sched``, ``flow/kamenz_sched/cts.tcl``) builds its own trunk for ``clk`` and ``ring_clk``, and leaves only the trees below the trunk's taps to the tree builder. It replaces the stock tree whose leaves were balanced with delay chains (S17 to S28).

The distribution
----------------

``clk`` enters at the middle of the north edge. A BUFx16f beside the port (``clktrunk_port``) drives two spines:

- the registers' root (``clktrunk_registers``), which feeds a north spine in the middle of the north strip and a south spine that drops through the 22 um gap between the two middle bank pairs to the middle of the band. Each spine splits west and east (``clktrunk_REGION_SIDE``), and each side drives two taps (``clktap_REGION_INDEX``). A tap serves a quarter of its region's sinks, taken in order of x, so that the eight trees below the taps have about the same number of sinks (573 to 661);
- the partitions' spine (``clktrunk_partitions``), which drops beside the south spine and splits west and east to the four partitions' ``clk`` pins.

``ring_clk`` enters on the west edge. Its port buffer (``clktrunk_ring``) drives the ring's registers' root (``clktrunk_ring_registers``), which feeds one tap at the centre of the top's ring registers and gates in each region (``clktap_ring_north`` with 167 sinks, ``clktap_ring_band`` with 59), and a spine along the band (``clkring_spine_INDEX``) from which each partition's ``ring_clk`` pin is fed.

Every trunk segment has a buffer at most every 60 um (``*_repeatN``). No rows stand in the bank row, so a repeater that would fall there is placed at the row's edge, and the south spines cross the row's 84 um unbuffered. The tree builder then builds a tree below each tap (``clock_tree_synthesis -clk_nets`` with the ten tap nets). Every other net of the distribution is placed by the script, so that the builder does not buffer it again.

=====================  ===================  =================================================
Level                  Cell                 Placed
=====================  ===================  =================================================
Port buffer            BUFx16f              at the port of ``clk``
Registers' root        BUFx16f              beside the port buffer, behind the common delay
North and south        BUFx16f              middle of the north strip and of the band, x of the port
West and east          BUFx12f              between the two taps of a side
Taps                   BUFx12f              centre in x of the tap's sinks
Repeaters              as the segment end   at most every 60 um along the segment
Tree below a tap       BUFx4 to BUFx12      by the tree builder
Gate copies            ICGx4                centre of their registers, at most 12 within 30 um
Matching buffers       BUFx3                centre of their free registers, at most 12 within 30 um
Banks                  BUFx6f               at the bank's clock pin, beside the matching buffers
=====================  ===================  =================================================

Clock gates and matching buffers
--------------------------------

Each clock gate is copied once for every group of at most 12 of its registers within 30 um (by halving the registers' box along its longer side), and each copy is placed among its registers. The 102 gates of the top become 1,246. The copies take the gate's enable and scan enable through a tree of buffers with at most six loads a buffer at every level: a BUFx4 for each group of copies within 60 um, and BUFx8 above. The tree builder takes the copies' clock pins as sinks, as it takes the registers'.

A register behind a gate copy then comes later than a free register on the same leaf by the copy's delay. To bring the free registers to the same depth, the stage puts a BUFx3 in front of every group of at most 12 free registers within 30 um on each leaf net (429 buffers for 3,917 registers in C7), which carries about the load of a gate copy.

Banks, partitions and trim
--------------------------

Each bank's clock pin gets a BUFx6f of its own once the tree is built, on the input net of the nearest matching buffer, so that it sits at the registers' depth. The partitions' registers see their pin's arrival plus the clock-tree path of the partition's view (288 ps for ``clk`` at SS, the mean of the view's min and max), which is more than the trunk can give back: even from their own spine they came 110 to 150 ps after the top's registers. The stage therefore trims in up to three rounds, adding BUFx4 (about 22 ps each at SS):

1. Each tap is delayed at its input to the latest tap in the first round, and in later rounds only where it lies more than 15 ps under the median tap.
2. In the first round only, the registers' root (``clktrunk_registers``, or ``clktrunk_ring_registers``) is delayed by the partitions' lateness, on the path that all the top's registers share, so that it adds no skew between them.
3. Each partition pin that comes more than 15 ps early is delayed to the top's registers.

Nets and wire
-------------

The trunk and every net of the tree above the registers carry a non-default rule of double width and spacing on M2 to M7 (``clock_double``, 719 nets in C7). The nets that drive registers keep the default rule. The tree is built and estimated with the clock wire of M4 and M5 (``set_wire_rc -clock -layers {M4 M5}``, about 20 ohm/um) in place of the platform's 51 ohm/um, since the clock nets are routed on M4 to M7.

Note that the top's global route (``flow/kamenz_sched/route_global.tcl``) still takes every non-default rule off before it routes (719 nets in CR7), so no global route of this record routes the trunk at double width. It should keep ``clock_double`` at least on the nets driven by the script's own buffers (names starting ``clktrunk``, ``clktap``, ``clkring``, ``clkport``, ``clkroot`` and ``clktrim``, 109 nets in C6), and take it off the tree builder's nets only where the router names them in GRT-0273.

Reading the tree
----------------

``flow/kamenz_sched/clock_report.tcl`` reads a database at one corner, with propagated clocks and the placement estimate, and prints the insertion delay (minimum, mean and maximum) and skew of ``clk`` and ``ring_clk`` by region (north strip and band, each in four columns split half way between the partitions' centres), for free and gated registers, banks and partitions (pin arrival plus the view's clock-tree path at that corner). It also prints the port skew (the registers that reach a port through logic, against their mean), the worst slew over every input pin of every clock net, and the worst slack. Run it once per corner:

.. code-block:: text

   CORNER=TT CLOCK_REPORT_DB=build/kamenz_sched/cts.odb LEVEL=kamenz_sched THREADS=1 \
       OUT_DIR=build/kamenz_sched PORT_VIEW_DIR=build/kamenz_port/views FLOW_DIR=flow \
       SDC=constraints/kamenz_sched/func.sdc openroad -no_init -exit flow/kamenz_sched/clock_report.tcl

The report gives figures, not a verdict. It stops with an error, and exits with status 1, when the floorplan lacks its partitions or banks (as on the partition's own database), when a clock has no propagated arrival, no port register or no clock net.

``OUT_DIR=build/kamenz_sched openroad -no_init -exit flow/kamenz_sched/clock_image.tcl`` draws the tree of ``cts.odb`` into ``doc/images/kamenz_sched_clock.png``: the trunk in red, the builder's tree in blue, leaf nets in grey and the gate copies' nets in green, each net from its driver to its loads as a horizontal and a vertical leg. The picture below is C7's tree.

.. image:: ../doc/images/kamenz_sched_clock.png

Runs
----

Every run is ``make -o port-views cts LEVEL=kamenz_sched`` on S28's placement (``placed.odb`` of S28, the partition's final views of P8), with four threads up to C5 and one thread from C6 on, in a worktree whose build folder holds copies of both levels' builds. The option ``-o port-views`` keeps make from synthesizing the partition again, since the partition's synthesis stamp predates the top's last RTL change. The tree stage ends with the bounded repair of ``flow/kamenz_sched/repair.tcl`` (300 setup moves, hold buffers up to 5% of the instances). Figures come from the stage's log and from ``clock_report.tcl`` on the stage's database, all on the placement estimate.

Gates beside the nearest leaf (C1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

C1 built the tree for the free registers alone, one tap above each partition in the north strip and in the band, and then hung each gate copy (groups of 16 within 30 um, 1,169 gates in all) on the input net of the nearest leaf buffer. Where the gates' registers lie, free registers are few: 984 map copy registers behind one gate in the west of the north strip had no leaf near them. The gates' wires ran up to 100 um from their leaves, and the parent nets carried up to 20 gate pins:

.. code-block:: text

   cts: clk round 0, top registers 498.1 ps at SS, taps 489.6 550.1 548.5 640.9 333.2 360.5 298.3 ps, partitions' registers 492.6 526.9 496.2 522.5 ps
   cts: ring_clk round 0, top registers 1255.0 ps at SS, taps 1255.0 ps, partitions' registers 363.7 416.4 483.6 524.9 ps

The run was stopped in its trim rounds.

Gates as sinks, lifted one level (C2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

C2 gave the gate copies' clock pins to the tree builder as sinks (groups of 20 within 40 um, 713 gates), and after the tree lifted each copy to the input net of the leaf buffer that the builder gave it, so that the copy would drive its registers at the depth of the leaf buffers beside it. Taps stood above the partitions. They served 67 to 1,574 sinks, and their registers' means spread from 297 to 404 ps before trim, so the trim put up to ten BUFx4 in front of a tap. After repair:

.. code-block:: text

   cts: SS setup WNS -74.7 ps TNS -10264.3 ps, hold WNS -76.2 ps TNS -5304.9 ps
   cts: FF setup WNS 282.4 ps TNS 0.0 ps, hold WNS -65.2 ps TNS -9710.3 ps
   clock_report: SS clk free registers       3857 pins, insertion  519.4 /  571.8 /  594.4 ps, skew   75.0 ps
   clock_report: SS clk gated registers      8453 pins, insertion  481.4 /  591.2 /  649.9 ps, skew  168.5 ps
   clock_report: SS clk port skew 81.6 ps over 646 port registers, worst u_cpl_buffer.u_output.ha_cpl_data[132]_reg/CLK

The worst hold path runs between two map copy gates under different taps, launched at 471.7 ps and captured at 638.1 ps: each copy drives 20 registers in 93 to 104 ps at SS, against 30 to 70 ps for a leaf buffer.

Equal taps, partition spine and common delay (C3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

C3 split each region's sinks into four equal quarters by x, fed the partitions from a spine of their own, moved the partitions' delay to the registers' common root, and made the gate groups 12 within 30 um (1,246 gates). The trim took the latest tap again in each round and drew the top's registers from 381 to 593 ps over three rounds. The stage then stopped inside setup repair, with an assertion in the resizer's journal:

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -999.245 |  -180177.1 |  -197679.1 |   1674 | u_cpl_buffer.g_port\[0\].u_stage.u_head_gate.u_icg_copy10/ENA
   Assertion '!this->empty()' failed.
   8# rsz::RepairSetup::repairSetup_LastGasp(rsz::OptoParams const&, int&, int, char) in /usr/local/bin/openroad.bin

The worst path before repair was the enable of a head gate copy: the enable's driver fed six group buffers over 200 um without a buffer of its own.

Enable root and a trim that settles (C4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

C4 put a BUFx8 at the source of each split enable, and trimmed to the latest tap in the first round only. Setup before repair improved from -999.2 to -369.5 ps, and after repair:

.. code-block:: text

   cts: SS setup WNS -59.3 ps TNS -3156.9 ps, hold WNS -132.7 ps TNS -3006.8 ps
   cts: FF setup WNS 297.1 ps TNS 0.0 ps, hold WNS -98.4 ps TNS -4257.9 ps
   clock_report: SS clock-pin slew worst 298.2 ps at u_cpl_buffer.g_port[0].u_stage.u_head_gate.u_icg_copy9/CLK, 1280 of 15071 pins over 60 ps

The worst hold path shows what lifting does. Two copies of port 0's head gate under one tap were lifted from leaves at different depths: the launching copy sits on the tap tree's first level and drives its registers at 397.5 ps, the capturing one on a third-level net (``clkbuf_2_0_0``, 111.9 ps) that carries the lifted clock pins of its whole cluster, and takes 152.3 ps itself with that slew.

Gates as sinks, matching buffers for the free registers (C5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

C5 leaves the gate copies where the tree builder puts them, as sinks beside the registers, and instead puts a BUFx3 in front of every group of up to 12 free registers on a leaf net, so that every register sits one cell below the builder's leaves. Everything else is as in C4.

.. code-block:: text

   cts: 3917 free registers behind 431 matching buffers
   cts: clk round 0, top registers 369.3 ps at SS, taps 400.6 359.1 383.2 347.5 308.8 322.2 374.5 341.2 ps, partitions' registers 491.3 520.7 490.1 519.5 ps
   cts: clk round 2, top registers 529.6 ps at SS, taps 523.7 535.8 532.7 522.3 532.9 545.5 524.1 539.2 ps, partitions' registers 526.7 519.8 525.4 518.6 ps
   cts_before_repair: SS setup WNS -332.4 ps TNS -65685.5 ps, hold WNS -84.4 ps TNS -9724.3 ps
   cts_before_repair: FF setup WNS 223.0 ps TNS 0.0 ps, hold WNS -66.7 ps TNS -8845.6 ps
       final |       0 |    1936 |            0 |    +0.5% |  10.003 |   0.000 | g_steer[2].u_fifo.entries[4][31]_reg/SI
   cts: SS setup WNS -37.5 ps TNS -3297.3 ps, hold WNS 20.8 ps TNS 0.0 ps
   cts: FF setup WNS 283.1 ps TNS 0.0 ps, hold WNS 2.6 ps TNS 0.0 ps

Hold repair found 4,165 failing endpoints (S28: 8,267) and met hold at both corners with 1,936 buffers, under its cap of about 4,100. The worst setup path after repair ends at ``u_decoder1.granule[0]_reg``.

The clock report on C5's database, against S28's tree on the same estimate (S28's TT and FF columns were not read):

==================================================  ===============  ======  ======  ======
Figure (placement estimate)                         S28 SS           SS      TT      FF
==================================================  ===============  ======  ======  ======
``clk`` registers, earliest (ps)                    549.6            466.6   355.3   282.2
``clk`` registers, mean (ps)                        595.1            529.6   398.5   322.5
``clk`` registers, latest (ps)                      714.2            561.5   423.3   346.1
``clk`` skew over all 12,310 registers (ps)         164.5            94.9    68.0    63.9
Skew of free registers (3,857) (ps)                 not read         63.5    45.6    42.4
Skew of gated registers (8,453) (ps)                not read         81.2    58.6    55.8
Port skew of ``clk``, 646 registers (ps)            80.5 (routed)    41.1    32.1    27.3
Partitions' mean against the registers' (ps)        +13.4            -7.0    +1.3    +6.9
``ring_clk`` skew over 1,044 registers (ps)         72.0             60.0    54.3    51.1
Banks' skew (ps)                                    50.8             16.5    15.6    14.5
Worst clock-pin slew (ps)                           169.3 (stage)    170.8   165.2   164.2
Clock pins over 60 ps, of 15,803                    not read         66      15      15
Hold buffers added                                  4,112 (cap)      1,936
Setup WNS after repair (ps)                         -92.8            -37.5   +218.8  +281.4
Hold WNS after repair (ps)                          -127.7           +20.8   +14.4   +2.6
==================================================  ===============  ======  ======  ======

Every pin over 60 ps at TT lies on the trunk. The ring's port buffer drove its tap, which the tree builder had moved to the centre of the ring's sinks 100 um away, and four chains of 50 um first wires to the partitions (165.2 ps at ``clkroot_24/A``). On ``clk`` the worst are the inputs of the band spine (110.3 ps, at the end of the 150 um drop from the registers' root) and of the west and east branches (80 to 85 ps, 110 um from their spines). These wires are estimated with M4 and M5's resistance, where the trunk is routed with double width. The partitions' own spread is within 8 ps of each other at every corner.

Global route of C5 (CR5)
~~~~~~~~~~~~~~~~~~~~~~~~

CR5 is ``make -o port-views route-global LEVEL=kamenz_sched THREADS=3`` on C5, with the global route script as it stands (non-default rules taken off, 10 congestion iterations, no repair). It took 34 minutes:

.. code-block:: text

   route_global: non-default rules taken off 688 nets
   Total         10091638       2882503           28.56%            15 / 10 / 530
   route_global: overflow 503 in build/kamenz_sched/reports/route_global_congestion.rpt
   route_global: SS setup WNS -355.7 ps TNS -375389.1 ps, hold WNS -122.7 ps TNS -59037.8 ps
   route_global: FF setup WNS -15.6 ps TNS -275.2 ps, hold WNS -162.8 ps TNS -133528.0 ps

================================  ==============  ==============
Global route, no repair           S28             CR5 (tree C5)
================================  ==============  ==============
Overflow (report, total)          526, 564        503, 530
SS setup WNS, TNS                 -383.5, -631.9  -355.7, -375.4
SS hold WNS, TNS                  -179.8, -31.0   -122.7, -59.0
FF setup WNS, TNS                 +142.0, 0       -15.6, -0.3
FF hold WNS, TNS                  -151.1, -66.3   -162.8, -133.5
================================  ==============  ==============

Slacks in ps, sums in ns. The overflow did not grow with the gate copies and matching buffers, and setup improved, but hold on the global route's parasitics is worse at FF than S28's. Two paths explain most of it:

- The worst setup path runs from the core reset synchronizer (``u_reset_sync.stage2_reg``) to the enables of the map copy gate's 128 copies. The 984 map copy registers now take their enable through one BUFx8 and 22 BUFx4 over the west of the north strip, and the path misses its bound by 355.7 ps at SS. On the tree's estimate it passed.
- The worst hold paths at FF end at partition 1's inputs (``ll1_rsp_data``). Its ``clk`` pin arrives at 374.0 ps at FF, and 226.1 ps of that is the stage through the west branch of the partitions' spine, whose input wire runs 111 um from the spine. On the tree's estimate the four partitions came within 1.2 ps of each other at FF.

The trunk's long wires are thus where the global route's parasitics and the tree's estimate part most, which is what C6 addresses.

Repeaters on the trunk (C6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

C6 runs every trunk segment (``route_clock``) with a buffer at most every 60 um, holding a repeater that would fall in the bank row at the row's edge. The south spine now drops from the registers' root through two repeaters (50 and 86 um), each spine reaches its west and east branches through one more, and the partitions' spine does the same. The ring's tap stands at the centre of its sinks, reached by repeaters, and the ring's partitions hang from a spine along the band. C6 ran with one thread, beside CR5, and took 27 minutes.

.. code-block:: text

   cts: clk round 0, top registers 381.9 ps at SS, taps 419.5 378.0 413.8 331.4 292.7 320.8 405.1 339.8 ps, partitions' registers 513.1 542.8 510.0 539.8 ps
   cts: clk round 2, top registers 578.5 ps at SS, taps 567.5 579.4 588.1 580.0 590.8 569.8 579.4 587.2 ps, partitions' registers 572.6 577.9 569.7 599.2 ps
   cts_before_repair: SS setup WNS -334.5 ps TNS -73797.1 ps, hold WNS -95.9 ps TNS -11787.8 ps
   [INFO RSZ-0032] Inserted 2120 hold buffers.
   cts: SS setup WNS -28.3 ps TNS -2793.9 ps, hold WNS 23.0 ps TNS 0.0 ps
   cts: FF setup WNS 298.7 ps TNS 0.0 ps, hold WNS 1.7 ps TNS 0.0 ps

==================================================  ======  ======  ======
C6, placement estimate                              SS      TT      FF
==================================================  ======  ======  ======
``clk`` registers, earliest / mean / latest (ps)    513.1   380.2   302.4
                                                    578.5   431.7   346.7
                                                    611.4   459.0   370.8
``clk`` skew over all registers (ps)                98.4    78.9    68.4
Port skew of ``clk`` (ps)                           62.7    45.9    36.7
Partitions' mean against the registers' (ps)        +1.4    +8.8    +14.1
``ring_clk`` partitions' mean (ps)                  +8.1    +6.6    +6.4
Worst clock-pin slew (ps)                           78.6    71.9    69.2
Clock pins over 60 ps, of 15,820                    56      5       5
==================================================  ======  ======  ======

The trunk's slews are gone: the worst pin is now ``clkmatch_430/A``, a matching buffer in front of one ring register in the north strip that the tree builder put on a leaf in the band, 120 um away. The trims, however, had more to even out (taps 293 to 420 ps before trim against 309 to 401 ps in C5), the top's registers came 49 ps later, and the port skew at SS rose from 41.1 to 62.7 ps, over the 58.8 ps limit, at the completion data registers of the north strip (``ha_cpl_data[281]_reg``).

Global route of C6 (CR6)
~~~~~~~~~~~~~~~~~~~~~~~~

CR6 is the same global route on C6, with three threads beside C7, in 34 minutes:

.. code-block:: text

   route_global: non-default rules taken off 705 nets
   Total         10091637       2873869           28.48%            15 /  9 / 539
   route_global: overflow 523 in build/kamenz_sched/reports/route_global_congestion.rpt
   route_global: SS setup WNS -369.3 ps TNS -607485.8 ps, hold WNS -12.5 ps TNS -22.6 ps
   route_global: FF setup WNS -17.7 ps TNS -257.2 ps, hold WNS -32.8 ps TNS -14791.9 ps

================================  ==============  ==============  ==============
Global route, no repair           S28             CR5 (tree C5)    CR6 (tree C6)
================================  ==============  ==============  ==============
Overflow (report, total)          526, 564        503, 530        523, 539
SS setup WNS, TNS                 -383.5, -631.9  -355.7, -375.4  -369.3, -607.5
SS hold WNS, TNS                  -179.8, -31.0   -122.7, -59.0   -12.5, -0.02
FF setup WNS, TNS                 +142.0, 0       -15.6, -0.3     -17.7, -0.3
FF hold WNS, TNS                  -151.1, -66.3   -162.8, -133.5  -32.8, -14.8
================================  ==============  ==============  ==============

With repeaters on the trunk, the hold that the tree stage repaired on its estimate largely holds on the global route: the worst hold at FF is -32.8 ps, from a staging head register to a tag state register, and partition 1's inputs follow at -29.6 ps. The worst setup path is still the map copy gate's enable (-369.3 ps at SS). The setup sum at SS rose from 375.4 to 607.5 ns against CR5; its endpoints were not traced.

Enable trees and two ring taps (C7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

C7 builds each split enable and scan enable as a tree of buffers with at most six loads a buffer at every level (BUFx4 at the gate copies, BUFx8 above), and gives ``ring_clk`` a tap in each region behind a common ring root (``clktrunk_ring_registers``), which takes the ring's common delay. The ``clk`` trunk and tree are those of C6. It ran with one thread beside CR6, in 27 minutes:

.. code-block:: text

   cts: 102 clock gates, 1144 copies added, 932 enable and scan-enable buffers
   cts: clktap_ring_north takes 167 sinks
   cts: clktap_ring_band takes 59 sinks
   cts: ring_clk round 0, top registers 325.1 ps at SS, taps 334.5 168.4 ps, partitions' registers 207.2 265.5 351.6 402.3 ps
   cts_before_repair: SS setup WNS -457.9 ps TNS -85384.8 ps, hold WNS -95.9 ps TNS -11278.0 ps
   [INFO RSZ-0032] Inserted 2043 hold buffers.
   cts: SS setup WNS -40.4 ps TNS -1027.0 ps, hold WNS 23.0 ps TNS 0.0 ps
   cts: FF setup WNS 285.5 ps TNS 0.0 ps, hold WNS 3.3 ps TNS 0.0 ps

==================================================  ======  ======  ======
C7, placement estimate                              SS      TT      FF
==================================================  ======  ======  ======
``clk`` skew over all registers (ps)                98.4    78.9    68.4
Port skew of ``clk`` (ps)                           62.7    45.9    36.7
Partitions' mean against the registers' (ps)        -4.7    +4.4    +10.6
Partitions' spread among themselves (ps)            8.2     8.2     8.4
``ring_clk`` partitions' mean (ps)                  +5.0    +6.0    +6.6
Port skew of ``ring_clk`` (ps, limit 250)           64.1    40.2    25.5
Worst clock-pin slew (ps)                           72.6    59.7    54.2
Clock pins over 60 ps, of 15,835                    51      0       0
Hold buffers added                                  2,043
==================================================  ======  ======  ======

On the tree's estimate, every clock pin is within 60 ps at TT and FF, and the worst at SS (72.6 ps) is the clock pin of a head gate copy. The setup sum at SS fell from 2.8 to 1.0 ns against C6, and hold repair again ended well under its cap. The ring's band tap had to wait 166 ps for the north one, so the ring trim put a chain of BUFx4 in front of it.

Global route of C7 (CR7)
~~~~~~~~~~~~~~~~~~~~~~~~

CR7 is the same global route on C7, with three threads, in 30 minutes:

.. code-block:: text

   route_global: non-default rules taken off 719 nets
   Total         10091638       2879403           28.53%            15 / 11 / 571
   route_global: overflow 553 in build/kamenz_sched/reports/route_global_congestion.rpt
   route_global: SS setup WNS -324.4 ps TNS -519730.1 ps, hold WNS -9.3 ps TNS -66.7 ps
   route_global: FF setup WNS 18.2 ps TNS 0.0 ps, hold WNS -34.0 ps TNS -6809.2 ps

================================  ==============  ==============  ==============  ==============
Global route, no repair           S28             CR5 (tree C5)    CR6 (tree C6)    CR7 (tree C7)
================================  ==============  ==============  ==============  ==============
Overflow (report, total)          526, 564        503, 530        523, 539        553, 571
SS setup WNS, TNS                 -383.5, -631.9  -355.7, -375.4  -369.3, -607.5  -324.4, -519.7
SS hold WNS, TNS                  -179.8, -31.0   -122.7, -59.0   -12.5, -0.02    -9.3, -0.07
FF setup WNS, TNS                 +142.0, 0       -15.6, -0.3     -17.7, -0.3     +18.2, 0
FF hold WNS, TNS                  -151.1, -66.3   -162.8, -133.5  -32.8, -14.8    -34.0, -6.8
================================  ==============  ==============  ==============  ==============

The enable tree took the map copy gate's enable off the list of worst paths. The worst setup path at SS now runs from port 0's ``head_waited_reg`` to bank 5 (-324.4 ps), and the next ones from the same register to a tag state register and to a head gate copy's enable, so the head gate's enable logic still binds. Hold at FF is -34.0 ps at worst, from a steering FIFO entry to a tag state register, with 6.8 ns in all (S28: -151.1 ps and 66.3 ns). The total overflow grew by 32 against CR6, on M4 (200 to 234) and M6 (106 to 123), and where it grew was not traced. C7 is the tree that the committed script builds.

What is open
------------

- The trunk's non-default rule is taken off again by the top's global route, so no global route of this record routes the trunk at double width. Keeping it on the script's 109 trunk nets is the next change to that stage.
- The map copy gate's enable reached its 128 copies through a single BUFx8 and 22 BUFx4, which on CR5's and CR6's parasitics missed the reset bound by 355.7 and 369.3 ps. C7 builds that enable as a tree, and in CR7 that path no longer appears among the worst.
- The port skew of ``clk`` at SS was 41.1 ps in C5 and 62.7 ps in C6 and C7, over the 58.8 ps limit, on the tree's estimate. The completion data registers sit under four north taps whose trim chains differ by up to five BUFx4, and the difference was not traced further.
- The tap trim still adds up to six BUFx4 in front of a tap (non-common path). The taps' trees differ in depth by up to 127 ps before trim, though they serve equal numbers of sinks, since gate copies and free registers are spread unevenly.
- The gate copies change the netlist: every gate of the top becomes up to 128 cells. The equivalence, scan shift and crossings checks were not run on a netlist with copies, nor was the detailed route, extraction or sign-off on any tree of this record.
- All figures rest on the placement estimate or the global route's parasitics, and on the banks' typical-only view, so they are estimates.
- Setup at SS on the global route's parasitics (-324.4 ps in CR7) is still far from closed. No repair runs at the top's global route, and the tree stage repairs on an estimate that reads the global route's paths as much as 300 ps short.
