Partition routing: clock tree to GDS and final views
====================================================

Run P6 took ``kamenz_port`` from the placed database of P5 through the clock tree, global and detailed routing, filler, extraction, GDS and the final timing views. It was made with these commands, each stage one OpenROAD session with the SS and FF corners loaded together (the views one corner a session)::

    make cts LEVEL=kamenz_port THREADS=6
    make route-global LEVEL=kamenz_port THREADS=6
    make route-detail LEVEL=kamenz_port THREADS=6
    make finish LEVEL=kamenz_port THREADS=6
    make gds LEVEL=kamenz_port THREADS=6
    make views LEVEL=kamenz_port THREADS=6

The layout is routed with no router violation and no global-route overflow. Setup misses by 0.7 ps at SS on the extracted layout, and hold passes at both corners. Every figure that rests on the queue SRAMs is an estimate, because they have only a typical view.

Clock tree
----------

The first tree hung each SRAM's ``rclk`` and ``wclk`` straight on the nearest register leaf. Each pin loads 25 fF, so the four leaves that took an SRAM drove their 21 flops with a slew of up to 120 ps at SS:

.. code-block:: text

    cts: worst clock pin slew 120.6 ps at g_way[3].u_way.u_filter.issued[48]_reg/CLK

Each SRAM now gets a leaf buffer of its own (``clkbuf_sram_N``), driven from the net above the nearest register leaf, so it is clocked at the depth of its neighbouring flops. The worst clock-pin slew fell to 66.9 ps at SS, now at an SRAM pin, and it is 49.7 ps at TT on the final layout, within the 60 ps limit. Without the SRAMs on it, the tree builder's macro tree is not used.

Hold repair after the tree left one SRAM write-address input 54 ps short at SS (``RSZ-0064``). The repair at global route closed it, with 119 more hold buffers.

Detailed routing
----------------

Detailed routing took 3 h 40 min on 6 threads, most of it in the first three iterations. Each of those passed over the whole block at 50 to 60 minutes. The router's own count fell as follows, and the last two markers (on M3) were cleared in the stubborn-tile pass:

=========  ==========
Iteration  Violations
=========  ==========
0          9,462
1          1,254
2          988
3          28
4, 5       2
6          0
=========  ==========

After iteration 0, most markers were on M2 (2,655 end-of-line keep-out and 1,325 rechecks of 9,462). The global route had put 51% of the M2 capacity to use under the follow-pin rails, with an adjustment of 0.45. The cause of the long passes was not investigated further. A lower M2 load at global route is the first thing to try.

Figures by stage
----------------

Slack is in ps, with 5% OCV and 35 ps setup and 8 ps hold uncertainty. Placement is timed with ideal clocks, the tree and global route with the placement and global-route estimates, and the final row with parasitics extracted by the platform's rules (one set, read into both corners).

=======================  ================  ============  =========  ================  ============
Stage                    SS setup WNS      SS TNS        SS hold    FF setup WNS      FF hold
=======================  ================  ============  =========  ================  ============
Placed (ideal clocks)    +0.7              0             +8.8       +172.7            -21.7
Tree, before repair      -68.6             -45,551.7     -72.9      +173.6            -63.6
Tree, after repair       -4.8              -33.9         -53.9      +173.5            -41.3
Global route, before     -67.4             -9,813.6      -56.6      +180.2            -49.4
Global route, after      -1.0              -2.1          +25.6      +180.2            +10.0
Final, extracted         -0.7              -1.3          +21.5      +152.7            +3.8
=======================  ================  ============  =========  ================  ============

At TT the final layout has +102.7 ps setup and +9.9 ps hold.

====================================  =================================================
Item                                  Result
====================================  =================================================
Global-route overflow                 0 (usage M2 51.5%, M3 59.5%, M4 27.5%, M5 38.9%, M6 2.5%)
Router violations                     0
Cells (no taps or filler)             37,472, against 31,502 placed
Cell area and utilization             5,007.9 um2, 64.4% of 9,586.3 um2 with taps and SRAMs
SLVT share                            8.4% of cells
Tree buffers                          1,133 and four SRAM leaf buffers
Hold buffers                          605 after the tree, 119 at global route
Signal wire length and vias           235,100 um (M3 98,274 um), 373,502 vias
Clock latency, clk registers          279 to 395 ps at SS, 157 to 224 ps at FF
Mean clk arrival                      272.9 ps SS, 206.7 ps TT, 168.8 ps FF
Worst clock-pin slew                  70.7 ps SS, 49.7 ps TT, 42.1 ps FF
Stage times                           tree 10 min, global route 9 min, detailed route 3 h 48 min, finish 1.5 min, GDS 12 s, views 3 min
====================================  =================================================

The final views (``build/kamenz_port/views/``) hold a Liberty file per corner written from the extracted layout, with an insertion delay on ``clk`` of 234 to 340 ps at SS and a pin capacitance of 14 fF. They also hold the abstract LEF and the pin order (354 north, 338 south, 47 west and 47 east).

The first global route ended with an error in its last report after the repair, and the first finishing run stopped because every Vt needs its own filler (``DPL-0050``). Both were fixed in the scripts and run again. The figures above are from the runs that completed.

Not run or not met
------------------

- Setup at SS misses by 0.7 ps (TNS -1.3 ps) on the extracted layout. No ECO was run.
- The sign-off run on this layout is not part of this record. The register latencies at the tree spread by about 116 ps at SS, between the gated branches and the free ones, so the port-register skew check is the one to watch.
- The GDS has empty cells for the queue SRAMs, because the kit ships no layout for them. KLayout DRC and LVS were not run.
- The ``make lvs`` of the stock flow, power analysis and IR drop were not run.

Top trial on the final views
----------------------------

The same stage scripts ran on a copy of the top's placement of run S10 (``build/top_trial/``, with a copy of the final views above). Timing repair was skipped in this trial, because at the top one setup-repair pass on 3,767 failing endpoints had not ended after 15 minutes. The tree, legalization and global route ran unchanged.

The tree took 4 minutes. It hung all eight banks on register leaves, each through its own leaf buffer, and took the four partitions' ``clk`` pins as sinks with their view latency. To match the partitions' insertion delay of about 310 ps at SS, the tree builder put 13 delay buffers (about 330 ps) ahead of the register tree, so the top's registers are clocked 700 to 760 ps after the ``clk`` pin at SS. Three faults follow from this:

===========================================================================  ===========  =============================================================================================================
Finding                                                                      Figure (SS)  What the top needs
===========================================================================  ===========  =============================================================================================================
Reset inputs start at the reference register's latency (``-reference_pin``)  -467.9 ps    an input delay on ``rst_n`` and ``ring_rst_n`` without a reference pin, since the bound ignores clock latency
Steering FIFO clock gates are clocked before the flops that drive ENA        -223.5 ps    gates that drive fewer flops, so that they sit at leaf depth, or a tree balanced for the gates
Partitions' ``ring_clk`` pins, 52 macro sinks averaging 228 um of wire       224 ps slew  buffering near the partitions' ``ring_clk`` pins
===========================================================================  ===========  =============================================================================================================

The ``clk`` pin also lies half outside the die (``GRT-0036``), because it is placed at the die height with a 0.4 um size.

Global routing to M7 did not converge. After ten extra iterations with the stock tree rules, the router was still dropping the clock nets' non-default rules one by one. A diagnostic route with those rules taken off and one congestion iteration ended in 1 minute with this table:

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1113370        337915           30.35%             9 /  0 / 40605
    M4             1552469        592656           38.18%            10 /  0 / 106448
    M6             1316787        605788           46.01%             7 /  0 / 23526
    M7             1322485         91332            6.91%             1 /  2 / 21
    Total          8881153       2397355           26.99%            29 / 10 / 171016

Of the overflow, 99% is horizontal and 94% lies between y = 140 and 220 um, over the bank row. There the banks block M1 to M4, so only M6 is left for horizontal wires. The nets there are the banks' read data, their write data and the staged beats. The keep-out carries no cells and no global route, because its obstruction covers M1 to M9. The top needs more horizontal room across the bank row (wider channels between the pairs, or the read data taken north on M5 and M7 before it turns), before its detailed route is worth running.
