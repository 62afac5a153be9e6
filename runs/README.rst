Runs
====

Each row is one run of the flow on one level. Timing is setup and hold at SS (0.63 V, 100 C) with 5% OCV, 35 ps of setup uncertainty and ideal clocks, from the placement parasitics estimate of the platform. Figures that rest on the queue SRAMs or the banks are estimates, because both macros have only a typical view. Overflow is that of global routing, and the DRC count is that of the detailed router's own checker. P6, P7, S26 and S28 are timed with extracted parasitics at SS and FF (hold of S26 and S28 at SS), and their clocks are propagated; figures marked e (S29, S31) come from the repair ECO's own estimate, extraction for unchanged nets and the placement estimate with the wire RC raised 1.5 times for changed ones; S27 is timed on its global route's parasitics before repair. Overflows marked * come from a global route with three congestion iterations on the placed database, before the clock tree, used to judge a floorplan. Hold at S12 to S15 is read before the tree, with ideal clocks, and was not traced to its endpoints. Area is the standard-cell area, and utilization counts cells, taps and macros over the core.

====  ============  =============================  ========  ===========  =========  ========  =======  ===============================
Run   Level         Stage reached                  WNS (ps)  TNS (ps)     Hold (ps)  Overflow  DRC      Area
====  ============  =============================  ========  ===========  =========  ========  =======  ===============================
P1    kamenz_port   global placement, checks fail  -2,737    -8,141,533   not run    not run   not run  19,510 cells at synthesis
P2    kamenz_port   detailed placement             -1.8      -54.8        +13.1      not run   not run  4,608 um2 with macros, 57%
P3    kamenz_port   detailed placement, views      +0.03     0            -1.8       not run   not run  3,427 um2, 21,882 cells, 57.1%
P4    kamenz_port   global placement, checks pass  -388      -94,772      not run    not run   not run  28,151 cells at floorplan
P5    kamenz_port   detailed placement             +0.72     0            +8.8       not run   not run  4,374 um2, 31,502 cells, 57.8%
P6    kamenz_port   routed, filled, GDS            -0.7      -1.3         +3.8 (FF)  0         0        5,008 um2, 37,472 cells, 64.4%
S1    kamenz_sched  global placement, stopped      not read  not read     not run    not run   not run  72,004 cells at synthesis
S2    kamenz_sched  legalized after repair_design  -2,486    -11,861,574  +11.7      not run   not run  12,118 um2, 85,151 cells, 64.9%
S3    kamenz_sched  detailed placement             -192      -338,499     +11.5      not run   not run  11,580 um2, 71,570 cells, 61.5%
S4    kamenz_sched  global placement, diverged     not read  not read     not run    not run   not run  60,611 cells at synthesis
S5    kamenz_sched  detailed placement, stopped    not read  not read     not run    not run   not run  checks failed (DPL-0033)
S6    kamenz_sched  legalized, stopped in repair   -914      -1,489,368   not read   not run   not run  tag state fenced in the gap
S7    kamenz_sched  detailed placement             -7.3      -49.7        +12.2      not run   not run  11,037 um2, 69,978 cells, 61.0%
S8    kamenz_sched  detailed placement             -7.3      -49.7        +12.2      not run   not run  11,038 um2, 69,983 cells, 61.0%
S9    kamenz_sched  detailed placement             -679      -910,554     +12.0      not run   not run  11,922 um2, 76,109 cells, gap fenced
S10   kamenz_sched  detailed placement             -8.1      -315         +12.2      not run   not run  11,033 um2, 69,951 cells, 61.0%
P7    kamenz_port   timing ECO on P6, GDS, views   +2.5      0            +3.8 (FF)  0         0        5,008 um2, 37,472 cells, 64.4%
S11   kamenz_sched  detailed placement, stopped    not read  not read     not read   not run   not run  checks failed (DPL-0033)
S12   kamenz_sched  detailed placement             -37.5     -11,530      -79.3      69,469 *  not run  11,503 um2, 73,749 cells, 61.3%
S13   kamenz_sched  detailed placement             -304.6    -811,047     -79.6      160,016*  not run  12,781 um2, 82,267 cells, 62.3%
S14   kamenz_sched  detailed placement             -20.1     -7,234       -79.1      54,457 *  not run  11,501 um2, 73,747 cells, 61.3%
S15   kamenz_sched  detailed placement             -46.3     -11,551      -79.9      5,401 *   not run  11,446 um2, 73,184 cells, 61.2%
P8    kamenz_port   rebuild of P7, GDS, views      +2.5      0            +3.8 (FF)  0         0        5,008 um2, 37,472 cells, 64.4%
S16   kamenz_sched  detailed placement             -45.8     not read     -79.9      not run   not run  11,444 um2, 73,172 cells, 61.2%
S17   kamenz_sched  clock tree, stopped in repair  -115.6    not read     -82.4      not run   not run  not read
S18   kamenz_sched  clock tree, before repair      -354.9    -329,534     -191.0     not run   not run  not read
S19   kamenz_sched  clock tree, bounded repair     -115.6    -2,101       -81.1      not run   not run  not read
S20   kamenz_sched  clock tree, bounded repair     -116.4    -14,450      -89.9      not run   not run  11,446 um2, 73,184 cells at placement
S21   kamenz_sched  detailed placement             -28.5     not read     -79.2      5,586 *   not run  11,417 um2, 73,100 cells, 61.2%
S22   kamenz_sched  detailed placement             -17.8     not read     -79.1      7,682 *   not run  11,532 um2, 73,960 cells, 61.3%
S23   kamenz_sched  detailed placement             -21.1     -3,251       -79.3      757 *     not run  11,495 um2, 73,320 cells, 57.4%
S24   kamenz_sched  clock tree, bounded repair     -115.1    -2,477       -128.5     not run   not run  SLVT 11.4% at placement
S25   kamenz_sched  global route, 10 iterations    not read  not read     not read   643       not run  no repair at this stage
S26   kamenz_sched  routed (12 iterations), GDS    -322.3    -739,197     -239.9     643       417      12,146 um2, 79,504 cells, 57.9%
S27   kamenz_sched  global route, stopped          -615.8    -668,724     -286.4     2,008     not run  11,517 um2, 73,651 cells placed, 57.4%
S28   kamenz_sched  routed (12 iterations), GDS    -431.5    -740,862     -158.2     564       13       12,124 um2, 79,393 cells, 57.9%
S29   kamenz_sched  repair ECO, route killed       -241.2 e  -136,875 e   -158.2 e   not read  not run  625 cells added to S28
S30   kamenz_sched  repair ECO, stopped            not read  not read     not read   not run   not run  GRT-0703 in an incremental route
S31   kamenz_sched  repair ECO, route unfinished   -241.2 e  -129,766 e   -158.2 e   2         n/a      680 cells added to S28
G1    kamenz_sched  global placement, diverged     not read  not read     not run    not run   not run  steering FIFOs fenced in 650 um2 (GPL-0307)
G2    kamenz_sched  detailed placement             -147.1    -278,039     -80.3      9,550 *   not run  11,500 um2, 73,007 cells, 57.4%
G3    kamenz_sched  detailed placement             -66.0     -42,128      -79.5      15,459 *  not run  11,520 um2, 73,503 cells, 57.4%
G4    kamenz_sched  detailed placement             -16.4     -5,826       -79.3      46,169 *  not run  11,404 um2, 72,980 cells, 57.3%
G5    kamenz_sched  detailed placement             -178.3    -338,099     -79.1      3,181 *   not run  11,586 um2, 73,748 cells, 57.4%
G6    kamenz_sched  detailed placement             -45.9     -4,213       -79.4      25,647 *  not run  11,485 um2, 73,291 cells, 57.4%
G7    kamenz_sched  detailed placement             -81.0     -26,728      -79.1      23,304 *  not run  11,515 um2, 73,495 cells, 57.4%
G8    kamenz_sched  detailed placement             -55.1     -63,839      -79.6      13,307 *  not run  11,538 um2, 73,574 cells, 57.4%
S32   kamenz_sched  detailed placement             +2.8      0            -79.1      not run   not run  11,440 um2, 72,710 cells, 57.3%
S33   kamenz_sched  placement, hint trial          +1.0      0            -79.5      not run   not run  11,400 um2, 72,681 cells, 57.3%
S34   kamenz_sched  placement, hint trial          +0.6      0            -79.1      not run   not run  11,422 um2, 72,845 cells, 57.3%
C1    kamenz_sched  clock tree, stopped in trim    not read  not read     not read   not run   not run  gates hung beside leaves
C2    kamenz_sched  clock tree, bounded repair     -74.7     -10,264      -76.2      not run   not run  4,080 hold buffers (cap)
C3    kamenz_sched  clock tree, crashed in repair  -999.2 b  -197,679 b   -162.5 b   not run   not run  assertion in repairSetup_LastGasp
C4    kamenz_sched  clock tree, bounded repair     -59.3     -3,157       -132.7     not run   not run  4,124 hold buffers (cap)
C5    kamenz_sched  clock tree, bounded repair     -37.5     -3,297       +20.8      not run   not run  1,936 hold buffers
CR5   kamenz_sched  global route of C5, no repair  -355.7    -375,389     -122.7     530       not run  hold -162.8 ps at FF
C6    kamenz_sched  clock tree, bounded repair     -28.3     -2,794       +23.0      not run   not run  2,120 hold buffers
CR6   kamenz_sched  global route of C6, no repair  -369.3    -607,486     -12.5      539       not run  hold -32.8 ps at FF
C7    kamenz_sched  clock tree, bounded repair     -40.4     -1,027       +23.0      not run   not run  2,043 hold buffers
CR7   kamenz_sched  global route of C7, no repair  -324.4    -519,730     -9.3       571       not run  hold -34.0 ps at FF
R5    kamenz_sched  global route of S28's tree     -423.8    -755,891     -198.4     564       not run  S28's cells, stopped in setup repair
R6    kamenz_sched  placement to global route      -402.0    -507,399     -124.9     835       not run  12,129 um2, 77,437 cells placed, 57.9%
P9    kamenz_port   rebuild, GDS, views            -6.8      -61.4        +20.1 FF   0         0        5,616 um2, 45,375 cells, 70.8%
S35   kamenz_sched  global route with repair       -883.7    -1,071,122   -92.8      5,241     not run  12,125 um2, 77,351 cells placed
S36   kamenz_sched  clock tree, bounded repair     -124.4    -17,904      +23.6      5,545     not run  S35's placement, tree of C7
T1    kamenz_sched  trial route, S28 legalized     not read  not read     not read   1,591 *   not run  S28's legal.odb
T2    kamenz_sched  trial route, S32 legalized     not read  not read     not read   7,626 *   not run  S32's legal.odb
T3    kamenz_sched  trial route, S35 legalized     not read  not read     not read   14,075 *  not run  S35's legal.odb
T4    kamenz_sched  trial route, S35 placed        -69.9     -79          -79.0      12,467 *  not run  S35's placed.odb
T5    kamenz_sched  placement at density 0.50      -132.8    -85,709      -78.6      stopped   not run  12,240 um2, 78,213 cells, GRT-0228
T6    kamenz_sched  placement at density 0.40      -90.0     -26,797      -78.0      1,673 *   not run  12,392 um2, 78,423 cells, 58.1%
T7    kamenz_sched  placement, band 40 um          -80.8     -13,476      -78.3      1,534 *   not run  12,047 um2, 76,946 cells
S37   kamenz_sched  global route with repair       -162.9    -24,169      -46.7 FF   490       not run  T6's placement, tree of C7
S38   kamenz_sched  global route with repair       -313.4    -86,355      +3.8 FF    681       not run  T7's placement, tree of C7
S39   kamenz_sched  global route with repair       -240.5    -27,375      -46.7 FF   490       not run  S37's tree, 1,000 repair moves
P10   kamenz_port   rebuild, GDS, views            +2.8      0            -14.8 FF   0         0        5,120 um2, 38,231 cells, 65.6%
P11   kamenz_port   hold mend, GDS, views, PASS    +2.7      0            +5.9 FF    0         0        5,120 um2, 38,234 cells, 65.6%
S40   kamenz_sched  global route with repair       -197.4    -17,717      -8.0 FF    716       not run  12,347 um2, 78,217 cells placed
S41   kamenz_sched  global route with repair       -389.1    -20,620      -16.8 FF   694       not run  S40's placement, early buffers
S42   kamenz_sched  global route with repair       -19.7     -126         -16.8 FF   127       not run  11,226 um2, 69,488 cells placed
S42   kamenz_sched  routed, extracted, GDS         -12.1     -23          -31.4      0         1        12,694 um2, 82,603 cells, 58.3%
S43   kamenz_sched  global route with repair       -389.1    -17,225      -16.8 FF   694       not run  S41's tree, hold margin at GRT
S44   kamenz_sched  repair ECO on S42, GDS         +7.7      0            +5.3 FF    0         0        12,776 um2, 83,699 cells, 58.4%
S45   kamenz_sched  repair ECO on S42, stopped     +7.7 e    0 e          +15.0 FF   not read  stopped  DRT-1231, 5,349 cells added, hold e
S46   kamenz_sched  repair ECO on S42, GDS         +6.6      0            +7.1 FF    0         1        12,792 um2, 83,756 cells, 58.4%
P11c  kamenz_port   P11's views, checks raised     +2.7      0            +5.9 FF    0         0        P11's layout, input checks raised
S47   kamenz_sched  repair ECO on P11c, GDS        -422.2    -1,239       +2.6 FF    0         1        2,507 cells added; four port nets detoured
S48   kamenz_sched  repair ECO on P11c, stopped    +7.1 e    0 e          +10.0 FF   not read  stopped  S47's repair (e), keep-out on bank 4
S49   kamenz_sched  repair ECO on P11c, GDS        +8.1      0            +5.6 FF    0         0        12,846 um2, 83,968 cells, 58.4%
S50   kamenz_sched  release 1.0, make signoff      -1.8      -1.8         -3.0 FF    0         0        12,581 um2, 80,542 cells, 58.2%
P12   kamenz_port   mended RTL, GDS, views         +2.4      0            +6.0 FF    0         0        5,125 um2, 38,248 cells, 65.7%
S51   kamenz_sched  mended RTL, placement          +0.65     0            -78.1      not run   not run  11,331 um2, 69,890 cells placed
S51   kamenz_sched  global route with repair       -28.7     -228         -1.6 FF    168       not run  overflow 0 after repair
S51   kamenz_sched  repair ECO, GDS                +17.3     0            +2.4 FF    0         0        12,694 um2, 81,070 cells, 58.3%
S51   kamenz_sched  sign-off so_s51                +17.3     0            +2.4 FF    0         0        FAIL: ir 4.11%, port skew, levels
P13   kamenz_port   new power grid, GDS, views     +3.4      0            +6.1 FF    0         0        5,108 um2, 38,076 cells, 65.5%
P13   kamenz_port   sign-off signoff_p13           +3.4      0            +6.1 FF    0         0        PASS, IR drop 0.26%
S52   kamenz_sched  P13's views, placement         -7.5      -7           -78.5      not run   not run  11,348 um2, 69,991 cells placed
S52   kamenz_sched  global route, stopped in DRT   -88.0     -5,448       -101.4 FF  204       not run  tree spread 288.7 ps, gap sinks on a far tap
S53   kamenz_sched  S52's placement, gap tap, GRT  -60.5     -1,068       -19.5 FF   199       not run  tree spread 233.3 ps, route unfinished
S53   kamenz_sched  repair ECO, route unfinished   -14.3 e   -54 e        -14.9e FF  0         2        583 cells added, port registers to -81.9 ps
S53   kamenz_sched  ECO pass 1, GDS                -2.4      -2           -7.5 FF    0         1        602 cells added, port regs -39.4 ps
S53   kamenz_sched  ECO pass 2, GDS                +7.7      0            -7.7 FF    0         0        13,015 um2, 85,300 cells, 58.5%
S53   kamenz_sched  sign-off so_s53                +7.7      0            -7.7 FF    0         0        FAIL: drc, slack, clocks, electrical
S53   kamenz_sched  flat timing with P13           +3.4      0            -10.3 FF   0         0        FAIL: 137 hold endpoints at FF
S53c  kamenz_sched  ECO pass 3 on S53, GDS         +4.8      0            +2.5 FF    0         0        13,038 um2, 85,603 cells, 58.6%
S53c  kamenz_sched  flat timing with P13           +3.4      0            -0.6 FF    0         0        FAIL: 1 hold endpoint at FF
P14   kamenz_port   P13 rebuilt, one-row vias      +3.4      0            +6.1 FF    0         0        5,108 um2, 38,076 cells, 65.5%
P14   kamenz_port   sign-off signoff_p14           +3.4      0            +6.1 FF    0         0        PASS, IR drop 0.26%
S54   kamenz_sched  P14's views, clock tree        -24.7     -973         -16.5 FF   not run   not run  690 tree buffers, as S53
S54   kamenz_sched  global route with repair       -60.5     -1,068       -19.5 FF   199       not run  as S53, overflow 0 after repair
====  ============  =============================  ========  ===========  =========  ========  =======  ===============================

P1 and P2 are described in "Partition placement: scan enable buffered as a chain" and "Partition placement: hold cells used as port buffers". S1 and S2 are described in "Top-level placement: global placement that did not converge" and "Top-level placement: completion buffer paths". S3 is described in "Top-level placement: pipelined completion buffer". The cell counts by unit are in "Cells of kamenz_port by unit", from the synthesis of P4, and "Cells of kamenz_sched by unit", from that of S1.

P6 is ``make gds LEVEL=kamenz_port`` from the placement of P5: the clock tree, global routing with overflow 0, detailed routing to 0 violations, fill and GDS. At the tree, SS setup was -4.8 ps and hold -53.9 ps before hold repair, at global route -1.0 ps and +25.6 ps (+10.0 ps at FF), and after extraction -0.7 ps and +21.5 ps (+3.8 ps at FF). Detailed routing took 3 h 50 min on six threads, from 9,462 violations after the first pass through 1,254, 988, 28 and 2, then several stubborn-tile passes. The worst clock-pin slew is 70.7 ps at a queue SRAM's read clock, over both corners. SLVT cells are 8.4%.

The sign-off run on P6 is described in "Partition sign-off on the routed layout".

S10 is S8 repeated on the final views of P6, with ``make place LEVEL=kamenz_sched``: the synthesized netlist and the floorplan came out the same, and global placement and repair ran again on the new views.

S4 to S9 are described in "Top-level placement: registered staging head and ready set". S8 is ``make place LEVEL=kamenz_sched PORT_VIEW_SOURCE=placed`` on the views of P5.

P5 is ``make place LEVEL=kamenz_port`` on the committed partition RTL (commit 767ee1b), continuing from the global placement of P4 (worst setup slack +0.72 ps, worst hold slack +8.8 ps with ideal clocks). SLVT cells are 7.3% of the placed cells. P3 ran on the netlist of the RTL as it stood at the time. P4 is ``make place-global`` on a later RTL, whose partition is larger (a die of 77.4 x 129.6 um against 71.0 x 118.8 um), and it stops where CI stops. The top (S1 and S2) was built on the views of P3. The stage times of P3 were 22 s for synthesis, 9 s for the floorplan, 8 s for the scan swap, 14 s for the power grid, 123 s for global placement and 89 s for repair and detailed placement, and about 25 s for each timing view.

RTL freeze
----------

The RTL is frozen at commit 03213da, on which runs S8 and P5 rest (the partition's RTL has not changed since 767ee1b). The outline that the freeze fixes is 428.814 x 285.930 um (122,612 um2) for the top and 77.382 x 129.600 um (10,029 um2) for the partition, derived in the specification under "Floorplan". From here on, an RTL change needs a reason from a report, a review or a failing test, named in its commit.

P7 is the ``eco`` stage on the routed layout of P6 (Vt swaps of 37 cells), with its fill, GDS and views, and the partition's sign-off run on it passed. Both are described in "Partition sign-off on the routed layout". S11 to S15 are described in "Top-level floorplan for routing". P8 is described in "Partition sign-off on the routed layout", under "Rebuild from an empty build folder (P8)". S16 to S22 are described in "Top-level clock tree and bounded repair", and S23 onwards in "Top-level routing". S16 to S19 rest on partition views written from the partition's global route, and S20 on the final views of P8, and their clocks are propagated from S17 on; setup and hold after the tree are at SS, with the tree's own wire estimate.

The RTL changed once after the freeze, because the testbench run ``one_group`` failed at seeds 0, 5 and 6 with a staging FIFO overflow (``tb/README.rst``, "Staging overflow"). The change touches the staging FIFO, the bank arbiter and the launch rule of the completion buffer, adds no register, and takes the top from 53,117 to 53,705 logic cells by ``signoff --only size``. S22 places the changed RTL.

The RTL changed a second time after the freeze, because the top's crossings check on S26 found the four staging FIFOs' sticky overflow registers ORed ahead of the first stage of the STATUS synchronizer of node 0, which can glitch (commit 54278db). The OR now feeds one ``clk`` register, reset with the core, and only that register crosses; the STATUS bit sets one cycle later. On it, ``signoff run --only lock,design,bench,coverage`` passed the bench (16 of 16 items) and coverage. S27 onwards place this RTL.

The RTL changed a third time after the freeze, because the routed top's worst setup path on S28 (``u_decoder0.s1_range[2]_reg`` to ``g_steer[1].u_fifo.request_inverted[0]_reg``, -431.5 ps at SS) carried decode logic on both sides of the bank row. Each decoder now registers its steer and request in a stage 2 register with no logic after it, so the request path takes 7 cycles, the limit. S32 places this RTL, and S33 and S34 try a placement hint for the new registers that is not kept. All three are described in "Top-level request path: stage 2 registers across the bank row". The drain's new term got a testbench check, described in "Top-level drain: a write in a stage 2 register at permit".

The RTL changed a fourth time because ``workload`` at seed 18 measured 988 lines per 1,000 cycles, under the limit of 990: the line selector now launches the eligible group that launched least recently (commit 40c40bb), and every seed from 0 to 30 gives 997 to 1,000. It is described in "Completion line rate at seed 18, staging depth and the head gate enable". No layout has placed this change alone; S35 places all four changes together.

G1 to G8 are described in "Top-level gap above the keep-out". They place the RTL of S28 with fences of the steering FIFOs in and around the gap, and judge each floorplan with a trial global route of three congestion iterations (overflows marked with an asterisk). None is kept. The boundary wires of S28 against the port budgets are described in "Partition boundary wires on S28", and the hand-off views and flat timing on S28 and P8 in "Hand-off views and flat timing on S28 and P8".

C1 to C7 build the top's own clock distribution on S28's placement, and CR5 to CR7 route C5 to C7 globally without repair. They are described in "Top-level clock distribution". Their C rows are read on the placement estimate with propagated clocks after the tree's bounded repair, except where marked b (before repair). R1 to R6 fit the top's wire estimate to S28's extraction and run placement, the tree and the global route on it (R6, from S28's power grid), and are described in "Top-level wire estimate and repair after the tree"; R5 and R6 are timed on the global route's parasitics after repair.

Checks on the RTL with all four changes
---------------------------------------

Run so_bench8 is ``signoff run signoff/kamenz_sched.toml -j 2 --only lock,design,bench,coverage,size`` on commit 9ed22dc, which carries the four RTL changes since the freeze. All five checks passed:

.. code-block:: text

   PASS  size         2 of 2 items passed, 54 s
   PASS  bench        16 of 16 items passed, 108 s
   PASS  coverage     3 of 3 items passed, 114 s
   figures: bench_req_latency_cycles=7 bench_line_latency_cycles=7 bench_issue_per_kcycle=1000 bench_lines_per_kcycle=998 synth_cells=59182

Coverage is 99.5% of lines and 99.3% of branches, and the top has 53,711 logic cells and 13,354 registers. ``python3 scripts/rtl_mutants.py --threads 2`` on the same commit reported ``PASS: 27 of 28 mutants killed, 1 proved equivalent``. Run so_mutants8 is ``signoff run signoff/kamenz_sched.toml --only mutants`` on commit 5c98257, which still stops where the bench fails to build from the command's mutated netlist (``mutated.v:49017:28: syntax error, unexpected INTEGER NUMBER``, at ``assign { _08930_[45:40], 2'h0, _08930_[37:0] } = _45876_;``). Run so_mutants9, the same command on commit 251d6ce, stops in the same way (``mutated.v:49163:28``, at ``assign { _08987_[45:40], 2'h0, _08987_[37:0] } = _46018_;``).

P14 and S54 are described in "Partition P14: SRAM strap vias of one row", "Sign-off of P14 (signoff_p14)" and "Top S54 on P14" in the same record. P14 repeats P13 from an empty build folder with the SRAM strap vias re-formed in its ECO stage, its slacks the flow's own; its sign-off passes. S54 is the top on P14's views from an empty build folder, read after its tree and at its global route after repair (overflow of the first pass); its detailed route had not finished when this table was written.

P13 is described in "Power grid for the shared IR limit (P13, S52, S53)": the partition on the same RTL as P12 with each queue SRAM strapped on M5 and its M6 pins run to its outline, its slacks the flow's own after its Vt swaps. Its sign-off passes. S52 is the top on P13's views and the new top grid, described in the same record; its placement is read with ideal clocks after the placement's repair, and its global route on the route's parasitics after repair (overflow of the first pass). It was stopped in its detailed route because its tree had put the gap's lowest sinks on a far tap. S53 starts from S52's placement with a tap for the gap's sinks; its rows are its global route after repair and its ECO's own estimate (e), with the router's violations before the ECO.

P12 and S51 are described in "RTL faults, the top's mutants and the IR feeds (P12, S51)". P12 is the partition on the RTL of commit 7a34365, its slacks the flow's own after its Vt swaps; its sign-off passes 28 checks and fails IR drop, now fed at the top's strap crossings. S51 is the top on that RTL and P12's views, read at its detailed placement with ideal clocks, on its global route's parasitics after repair (overflow of the first pass), and after its repair ECO by the finishing stage on the extraction of the repaired layout (DRC: the ECO route's marker check).

S50 is the top of release 1.0 (``make signoff`` from an empty build folder on P11 and P11c, ECO of commit 722bc9b with one bank delay), described in "Release 1.0 run"; its slacks are the finishing stage's and equal sign-off's (SIGNOFF FAIL on slack and record).

S44 to S49 are described in "Top level: repair ECO on the routed layout (S44 to S49)", and P11c, P11's layout with its views' input checks raised, in "Partition views: input checks from the partition's own paths". S47 to S49 run on P11c's views. Each repairs S42's routed layout on its own extraction and routes the changed nets again; their slacks are the finishing stage's, on the extraction of the repaired layout, except S45's (e), which are the ECO's own estimate before its route stopped.

T1 to T7 and S37 to S39 are described in "Top-level congestion at the gap's mouth (trials T1 to T7, S37)". T1 to T4 are trial global routes of existing databases; T5 to T7 place S35's netlist again at a target density of 0.50 and 0.40 and with a band of 40 um, and their slacks are after the placement's repair on the fitted estimate. S37 to S39 are read on their global route's parasitics after repair, hold at FF where marked; their overflow is that of the global route's first pass. S40 to S43 are described in "Top level: registered permit and crowded flag, early clocks, placement for timing (S40 to S43)"; their slacks are on the global route's parasitics after repair, and their overflow that of the route's first pass. S41's and S43's worst path is a reset path with a 157 fF net left by the route's repair. P10 and P11 are described in "Partition rebuild with strong output drivers and the hold margin at the ports (P10, P11)"; P11's slacks are the flow's own after its Vt swaps, and its sign-off run passes (+4.2 ps setup at SS, +5.9 ps hold at FF).

P9 is described in "Partition rebuild on the new budgets and hold margin (P9)", and S35 and S36 in "Top level on the changed RTL, fitted estimate and own clock tree (S35, S36)". P9's slacks are the flow's own after its Vt-swap ECO, on its extraction. S35's are on its global route's parasitics after repair, and S36's after the tree on the fitted estimate; its overflow is that of its global route, whose repair was not finished.
