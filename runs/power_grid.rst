Power grid for the shared IR limit (P13, S52, S53)
==================================================

Fed at their real supply points, both levels missed their shares of the 3% IR drop limit: P12 read
2.06% on ``VDD`` against 0.8%, at the queue SRAM of way 3, and S51 read 4.11% on ``VSS`` against
2.2%, at ``u_port2``. Both grids are changed, and P13 lays the partition out on its new grid.

Own estimates of the grids
--------------------------

The grids were judged before any layout with OpenROAD's ``analyze_power_grid`` on placed databases
of the current RTL (P13's placement, and a trial top placed on P13's placed views), fed by ``-vsrc``
at the same points as the sign-off runs, with each queue SRAM at 2 mW, each bank at 6 mW and each
partition at 31.3 mW (``set_pdnsim_inst_power``), and the logic's power from the placement estimate
at default activity. These are estimates, and they are not the sign-off check. The old grids were
rebuilt on the same placements (``pdngen -ripup`` and the old grid script), so that each comparison
shares one placement and one power figure.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Grid and feed
     - ``VDD``
     - ``VSS``
     - Sign-off on the old grid
   * - Partition, old grid, 168 crossings a rail (P12's feed)
     - 2.41%, way 3's SRAM
     - 2.13%
     - 2.06% and 1.71% (signoff_p12)
   * - Partition, old grid, edge straps added (192 a rail)
     - 1.39%
     - 1.66%
     - 1.25% and 1.34% (ir_trial)
   * - Partition, new grid, top M7 at 10.8 um (192 a rail)
     - 0.62%, way 3's SRAM
     - 0.71%, way 1's SRAM
     -
   * - Partition, new grid, top M7 at 5.4 um over it (360 a rail)
     - 0.30%
     - 0.29%
     -
   * - Top, old grid (M8 and M9 at 21.6 um), at ``u_port2``
     - 2.30%
     - 2.66%
     - 3.57% and 4.11% (so_s51)
   * - Top, M8 and M9 at 10.8 um, at ``u_port2``
     - 1.32%
     - 1.65%
     -
   * - Top, new grid (M8 and M9 at 7.2 um), at ``u_port2``
     - 0.94%
     - 0.99%
     -

The own estimate reads the partition 15 to 25% above sign-off, and the top's drop at ``u_port2``
about a third below it (25.0 mV against 16.1 mV on ``VDD``). Scaled by those ratios, the new grids
come to about 0.25% in the partition and about 1.5% at the top's partitions. On the new top grid as
the flow builds it (no rebuild), the worst point is no longer at a partition but at port 2's head
gate in the band (``u_cpl_buffer.g_port[2].u_stage.u_head_gate.u_icg``, 8.4 mV on ``VDD`` and 8.3 mV
on ``VSS``, against 6.2 and 6.5 mV at ``u_port2``), which would read about 1.8% if it scaled as the
partitions do. The grids rebuilt by ``pdngen
-ripup`` also leave a few rows at the bank row's lower edge without their M2-to-M5 vias, whose cells
then read worst in those runs; the flow builds the grid before placement, where this does not occur.

The causes, as the estimates show them:

- In the partition, each SRAM draws its 2 mW through M4 bars that the M5 straps (0.12 um at a pitch
  of 5.4 um) met once or twice, and each rail's M7 strap at the partition's edge missed the M6 pins,
  which ended 1.08 um inside the outline. The new grid straps each SRAM on M5 at a pitch of 1.08 um
  (0.216 um wide, clear of the pin edge), joins those straps to M6, and runs the M6 pins to the
  outline (``-extend_to_boundary``), so that the edge straps meet them.
- At the top, each supply point feeds one M9 stripe, and the current spreads through M8 and M9
  stripes 21.6 um apart. Both now stand 7.2 um apart (1.6 um wide, 2.0 um apart), within M8's and
  M9's 2 um width limit, and the top routes no signal on them. Over each partition the M7 straps
  stand 5.4 um apart instead of 10.8 um, in the same phase, so the partition's feed has twice the
  crossings; over the top's own logic M7 keeps its pitch of 10.8 um for the buses.

``scripts/ir_sources.tcl`` on the new top grid gives 360 crossings a rail for each placement and the
same 76 ``VDD`` and 65 ``VSS`` supply points on 11 of 59 M9 stripes of each rail, and the committed
feed lists are that output. CI now builds the top's grid on the placed partition's views, whose
supply pins are the routed partition's, and checks the committed lists against it.

Partition P13
-------------

``make gds views LEVEL=kamenz_port THREADS=10`` on commit ac5dd4d (the grid of commit 2923313, whose
partition stages are the same), from an empty build folder on a new machine. The RTL, synthesis and
floorplan are P12's (4,044.2 um2 of cells, outline 77.328 x 129.600 um).

==========================  ===============================  ===============================
Stage                       P13                              P12
==========================  ===============================  ===============================
Clock tree, before hold     -4.9 ps setup, -66.9 ps hold     -8.2 ps setup, -55.2 ps hold
repair                      at SS, -65.4 ps hold at FF       at SS, -58.1 ps hold at FF
Global route, repaired      -4.1 ps (TNS -0.02 ns) at SS,    -7.1 ps (TNS -0.14 ns) at SS,
                            hold +9.7 ps at FF, overflow 0   hold +9.1 ps at FF, overflow 0
Detailed route              0 violations, 1 h 8 min on 10    0 violations, 3 h 2 min on 8
                            threads (peak 15.0 GB)           threads
Vt-swap ECO, extraction     16 cells, setup +3.4 ps at SS,   36 cells, setup +2.4 ps at SS,
                            hold +6.1 ps at FF               hold +6.0 ps at FF
Cells                       38,076, 5,108.0 um2, 65.5%,      38,248, 5,124.7 um2, 65.7%,
                            SLVT 7.5%                        SLVT 7.8%
==========================  ===============================  ===============================

The router's iterations left 9,958, 1,659, 1,360, 42, 1, 1 and 0 violations. The worst clock-pin
slew is 70.7 ps at SS and 49.7 ps at TT, at way 0's SRAM read clock. The abstract that the views
stage writes is the same file as the one written from P13's placement, so the committed feed lists
hold for the routed partition.

Sign-off of P13
---------------

The pending row of the partition's IR drop was taken out first, so that the run judges it.
``signoff run signoff/kamenz_port.toml -j 4 --record`` on commit ac5dd4d (signoff_p13, 1,154 s,
beside the top's placement) ended:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 257 s
   PASS  slack        54 of 54 items passed, 517 s
   PASS  power        4 of 4 items passed, 653 s
   PASS  ir           2 of 2 items passed, 923 s
   PASS  clocks       24 of 24 items passed, 1002 s
   PASS  drc          3 of 3 items passed, 1138 s
   PASS  mutants      2 of 2 items passed, 1154 s
   SIGNOFF PASS kamenz_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The IR run reads 0.26% on ``VDD`` (1.82 mV) and 0.24% on ``VSS`` (1.69 mV) against 0.8%, fed at the
360 crossings of each rail, where P12 read 2.06% and 1.71% at 168. Setup is +3.4 ps at SS and hold
+6.1 ps at FF, and power 31.3 mW at TT (an estimate, since the queue SRAMs have only a typical view
and are taken at 2 mW each). The run wrote P13's figures to ``runs/signoff.csv``, which held P11's.
The top on P13's views and the current top grid is S52; its figures follow in its own record.

Top S52: the gap's sinks on a far tap
-------------------------------------

``make gds LEVEL=kamenz_sched THREADS=12`` on P13's views, commit ac5dd4d. Synthesis gives 59,550
cells, as for S51. After the placement's repair, with ideal clocks, it reads -7.5 ps of setup and
-78.5 ps of hold at SS with 69,991 cells (11,348 um2; S51: +0.65 ps). The tree and the global route
then read:

.. code-block:: text

   cts: SS setup WNS -50.8 ps TNS -729.3 ps, hold WNS -50.3 ps TNS -3269.8 ps
   cts: FF setup WNS 297.5 ps TNS 0.0 ps, hold WNS -56.7 ps TNS -3686.1 ps
   route_global: overflow 204 in build/kamenz_sched/reports/route_global_congestion.rpt
   route_global: SS setup WNS -88.0 ps TNS -5447.6 ps, hold WNS -57.3 ps TNS -400.7 ps
   route_global: FF setup WNS 166.5 ps TNS 0.0 ps, hold WNS -101.4 ps TNS -42915.3 ps
   route_global: SS electrical misses 62: slew 62, capacitance 0, fanout 0

against -28.7 ps of setup and -1.6 ps of hold at FF in S51. The tree spread ``clk`` from 409.2 to
697.9 ps at SS on the placement estimate, the latest pins being registers of port 2's staging slot 0
(``u_cpl_buffer.g_port[2].u_stage.g_slot[0].value[242]_reg``), which this placement put in the gap
above the keep-out at y = 49 to 52 um, where S51 had left the rows empty. The tree takes the band's
sinks in four quarters by x, so those went to the east quarter, whose tap stood at x = 324.9 um in the
band; the tree builder reached their leaf buffer at (238.7, 49.7) um from a buffer at (317.8, 139.1)
um by one net, and the global route's repair put a wire buffer of 131 ps on it. The mean clock arrival
that the ports' budgets count from then lay late, and the completion outputs missed hold by 101 ps at
FF. The 1,656 registers and 146 clock gates in the gap (x = 185 to 242 um, below the partitions' top
edge) are mostly the steering FIFOs of ports 1 and 2.

S52 was stopped in its detailed route. The tree now gives the band's sinks in the gap a tap of their
own at their centre, reached from the band's spine through repeaters. Its first version (commit
e698271) took every band sink below the partitions' top edge, the gate copies of steering FIFO 3 at
the die's east end among them; the tree builder cloned the gap's tap for those, and the stage stopped
where it looks for each register's tap (``key "" not known in dictionary``). The tap now takes only
the sinks between partitions 1 and 2 (commit 8cc1bf7). On S52's placement it takes 843 of the band's
1,957 sinks, and the tree after its repair reads, in a trial from S52's placement with the same
script:

.. code-block:: text

   cts: clktap_gap at (214.6, 98.5) um takes 843 sinks
   cts: SS setup WNS -24.7 ps TNS -972.8 ps, hold WNS -15.4 ps TNS -201.8 ps
   cts: FF setup WNS 281.1 ps TNS 0.0 ps, hold WNS -16.5 ps TNS -802.9 ps

with ``clk`` spread from 442.9 to 676.2 ps at SS (S52: 288.7 ps of spread). The latest register is
``g_steer[2].u_fifo.entries[3][50]_reg``, in the steering FIFO whose register missed port skew in
S51.

S53 is ``make gds LEVEL=kamenz_sched THREADS=14`` on commit 8cc1bf7, which starts from S52's
placement at the clock tree.

Its tree came out as in the trial, and its global route reads:

.. code-block:: text

   route_global: overflow 199 in build/kamenz_sched/reports/route_global_congestion.rpt
   route_global: SS setup WNS -60.5 ps TNS -1067.8 ps, hold WNS 14.9 ps TNS 0.0 ps
   route_global: FF setup WNS 279.8 ps TNS 0.0 ps, hold WNS -19.5 ps TNS -174.6 ps
   route_global: SS electrical misses 52: slew 52, capacitance 0, fanout 0

against -88.0 ps of setup and -101.4 ps of hold at FF in S52, and -28.7 and -1.6 ps in S51. The worst
hold path at FF runs inside port 2's staging FIFO, into ``g_slot[0].value[20]_reg``. Its detailed
route took 54 min on fourteen threads (peak 29.2 GB) and left 2 violations for the ECO. The ECO read
and repaired its extraction:

.. code-block:: text

   eco_before: SS setup WNS -32.7 ps TNS -144.6 ps, hold WNS 15.5 ps TNS 0.0 ps
   eco_before: FF setup WNS 268.7 ps TNS 0.0 ps, hold WNS -22.8 ps TNS -1427.5 ps
   eco: SS mean clk arrival 608.4 ps, port registers from -104.5 to +24.1 ps of it
   eco: 272 early port registers behind 48 clock buffers
   eco: 0 late port registers moved to another leaf clock net
   eco: SS mean clk arrival 609.2 ps, port registers from -81.9 to +23.3 ps of it
   eco_hold: SS setup WNS -14.3 ps TNS -54.2 ps, hold WNS 16.0 ps TNS 0.0 ps
   eco_hold: FF setup WNS 268.7 ps TNS 0.0 ps, hold WNS -14.9 ps TNS -72.9 ps
   eco: 21:07:01 583 cells added, 0 removed, 10 resized or moved, 10 swapped to another Vt

So the ECO, on its own estimate, left setup 14.3 ps short at SS and hold 14.9 ps short at FF, and
the earliest port register 81.9 ps before the mean at SS against the sign-off's 58.8 ps: one BUFx2 in
front of each group of early registers gives about 23 ps at SS and 11 ps at FF, and S53's earliest
came 104.5 ps early (S51: 33 early registers, none over the limit after the ECO). No port register
came late. Its route was stopped with the session in its second iteration.

S53's ECO, second try
---------------------

The ECO now reads the port registers' offsets again after each round of buffers, and a register
still over 40 ps early at SS or FF gets one more BUFx2 in series, for up to five rounds; after the
hold repair, each hold endpoint still under 10 ps gets one BUFx2 at a time on its own pin, where
setup has 30 ps to spare (commit 38be4e1). ``make gds LEVEL=kamenz_sched THREADS=14`` on that commit,
with the build folder kept, started again at the ECO from S53's routed database:

.. code-block:: text

   eco: round 0: 272 early port registers behind 48 clock buffers
   eco: round 1: 75 early port registers behind 18 clock buffers
   eco: round 2: 12 early port registers behind 5 clock buffers
   eco: round 3: 1 early port registers behind 1 clock buffers
   eco: SS mean clk arrival 609.3 ps, port registers from -39.4 to +23.2 ps of it
   eco: FF mean clk arrival 378.3 ps, port registers from -40.0 to +24.6 ps of it
   eco_mend_hold: 15 endpoints under 10.0 ps, 15 mended, 0 left
   eco_hold_mend: SS setup WNS -14.3 ps TNS -54.2 ps, hold WNS 16.0 ps TNS 0.0 ps
   eco_hold_mend: FF setup WNS 268.7 ps TNS 0.0 ps, hold WNS 10.0 ps TNS 0.0 ps
   eco: 22:08:02 602 cells added, 0 removed, 10 resized or moved, 10 swapped to another Vt

The setup miss left is at the enables of port 0's head gate copies in the completion buffer
(``u_cpl_buffer.g_port[0].u_stage.u_head_gate.u_icg_copy36/ENA``). The ECO's route took 29.5 min
on fourteen threads and left 1 marker, M3 spacing between ``net32295`` and the keep-out along bank
1's lower edge, which the route check finds gone without the keep-out. The finishing stage then read:

.. code-block:: text

   final: SS setup WNS -2.4 ps TNS -2.4 ps, hold WNS 15.6 ps TNS 0.0 ps
   final: FF setup WNS 268.5 ps TNS 0.0 ps, hold WNS -7.5 ps TNS -10.2 ps

with the hold misses at the read address pins of banks 3 and 1 from
``u_cpl_buffer.u_select.read_row[1]_reg`` (-7.5 and -2.7 ps at FF), which the ECO's estimate had
above 10 ps. The ECO therefore runs a second pass of the same scripts on the first pass's routed
database (commit aa9cf87): the first pass writes ``routed_eco1.odb``, the second ``routed_eco.odb``.
Since the first pass's logic and outputs did not change, its stamps were rewritten by hand for the
new script content and its routed database renamed, and ``make gds`` went on at the second pass:

.. code-block:: text

   eco_before: SS setup WNS -2.4 ps TNS -2.4 ps, hold WNS 15.6 ps TNS 0.0 ps
   eco_before: FF setup WNS 268.5 ps TNS 0.0 ps, hold WNS -7.5 ps TNS -10.2 ps
   eco: SS mean clk arrival 609.1 ps, port registers from -45.0 to +23.5 ps of it
   eco: 58 early port registers behind 11 clock buffers
   eco_hold_mend: SS setup WNS 7.6 ps TNS 0.0 ps, hold WNS 15.6 ps TNS 0.0 ps
   eco_hold_mend: FF setup WNS 268.5 ps TNS 0.0 ps, hold WNS 10.0 ps TNS 0.0 ps
   eco: 23:24:17 61 cells added, 0 removed, 0 resized or moved, 2 swapped to another Vt

Its route took 27.4 min on fourteen threads and left no marker, and the finishing stage read:

.. code-block:: text

   final: SS setup WNS 7.7 ps TNS 0.0 ps, hold WNS 15.7 ps TNS 0.0 ps
   final: FF setup WNS 268.5 ps TNS 0.0 ps, hold WNS -7.7 ps TNS -10.5 ps
   finish: worst clock pin slew 70.9 ps at u_cpl_buffer.u_output.ha_cpl_data[443]_reg/CLK, over both corners
   finish: cells 85300, cell area 13014.6 um2
   finish: utilization 58.5% of 129234.2 um2

The hold miss is the same path as after the first pass, ``u_cpl_buffer.u_select.read_row[1]_reg``
to bank 3's ``addr_in[1]`` (-7.7 ps at FF; bank 1's ``addr_in[1]`` -2.7 ps). The second pass's hold
repair had read it at -7.5 ps, put 9 buffers elsewhere and then read +10.0 ps, while the routed
database holds no buffer on the pin's net (``net19810``, driven by ``place19810``). Why the repair's
estimate moved is not traced. In the third pass below, the first buffer on that pin made the
estimate worse (-7.7 to -12.8 ps), which shows that the net's estimate after an edit differs from its
extraction by some picoseconds.

This layout (S53 after two passes, commit aa9cf87 for the flow, with ``signoff/pending`` of commit
1a41b2a) went to sign-off as run so_s53; its results follow below.

Sign-off of S53 (so_s53)
------------------------

``signoff run signoff/kamenz_sched.toml -j 13 --record --out build/signoff/so_s53`` on commit
1a41b2a (the pending rows of the top's IR drop, clocks and levels removed) took 2 h 37 min and ended:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2164 s
           fail rule/M4.W.3: 488 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (246.98, 76.32) in kamenz_sched, ...
           note: the deck ran on 267 of the die's 1333 windows; --seed draws others
   FAIL  electrical   10 of 19 items passed, 3608 s
           fail slew/func/FF: 7 pins over; worst clkbuf_leaf_28_clktap_band_2_net/A 0.3381 ns (at most 0.32), ...
   FAIL  slack        51 of 54 items passed, 3611 s
           fail hold/func/FF: -0.007674 ns (at least 0), u_cpl_buffer.u_select.read_row[1]_reg/QN to u_cpl_buffer.g_bank[3].u_bank.u_macro/addr_in[1]; 2 of 31087 endpoints miss, by 0.01054 ns in all
   FAIL  clocks       21 of 24 items passed, 7716 s
           fail port_skew/func/SS/clk: 0.1339 ns (at most 0.0588), g_steer[2].u_fifo.entries[2][50]_reg/CLK at 0.7432, mean 0.6093; 1 of 646 port registers over
   PASS  ir           2 of 2 items passed, 8573 s
   PASS  routing      6 of 6 items passed, 8639 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL kamenz_sched (not signed off): 25 passed; failed: drc, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

IR drop reads 0.975% on ``VDD`` and 0.961% on ``VSS`` against 2.2%, worst at bank 1 (242.1, 207.1),
fed at the same 76 and 65 points as S51's 3.57% and 4.11%; the own estimate of about 1.5% was on the
safe side. Levels passes, since P13 signs off. Setup is +7.7 ps at SS, power 213.9 mW at TT (an
estimate), the worst register clock slew 45.7 ps at TT, and bench, coverage (99.52% and 99.29%) and
mutants (29 of 30, 20 of 20) pass as on S51. The run wrote S53's figures to ``runs/signoff.csv``.

The four failures:

- Slack: the hold path of the finishing stage, bank 3's ``addr_in[1]`` at -7.7 ps at FF.
- Electrical: the leaf buffer inputs of the band's east tap, on the net of
  ``clkbuf_2_3__f_clktap_band_2_net``, a BUFx24 at (233.7, 123.7) um whose loads reach x = 307.6 um.
  The flow's own reports had carried these misses since the global route, and no stage repairs
  clock nets.
- Clocks: ``g_steer[2].u_fifo.entries[2][50]_reg`` comes 133.9 ps after the port registers' mean at
  SS, the register that missed in S51 (119.8 ps). The ECO's own list of port registers, taken from the
  paths of the home agent, link layer and ring ports, has 691 registers, and the ECO read all of them
  within -39.4 to +23.4 ps of the mean; sign-off counts 646 port registers, and this one among them.
  On S53's finished database (OpenSTA, SS) the register's only timed input comes from ``u_port2``
  and its only timed output goes to ``g_steer[2].u_fifo.request_inverted[50]_reg``: no path joins
  it to a top-level port, so the ECO's list leaves it out. Why sign-off counts it has not been traced.
- DRC: all 488 edges lie inside partitions 1 and 2, at the M4 pads (0.216 by 0.096 um) of the vias
  ``VIA_via4_5_216_96_2_1_250_58`` that join each queue SRAM grid's M5 straps to the SRAM's M4 supply
  bars (commit 2923313). The pad is as tall as the bar in the SRAM's abstract, and 0.096 um is an even
  multiple of M4's minimum width. P13 holds 2,464 of these vias; its own sign-off ran the deck on 36
  of its 104 windows and found none. A fix (another via, or straps that do not land on the bars) needs
  a new partition run and has not been tried.

Own checks on S53: ``scripts/scan_shift.sh kamenz_sched`` flushes all 10 chains of S53's and P13's
final netlists; ``scripts/check_targets.py --level kamenz_sched`` passes 5 of 7 checks, and
``--only ir_share`` with ``--top-report build/signoff/so_s53/report.json`` passes (partition 0.26%
and top 0.98%, 1.24% of the 3% per rail); ``channels`` fails on the same 20.83 um stretch above the
keep-out as S52's placement, and ``ir_share`` failed in the full run only for want of a sign-off
report at its default path.

Flat timing of S53 and P13
--------------------------

``scripts/flat_timing.py --jobs 2`` on the finished databases of S53 (second pass) and P13, commit
1a41b2a (the same run as ``make flat`` without its build steps, which would have started the ECO again
under sign-off):

.. code-block:: text

   func     SS      3.4    15.7
   func     FF      265.5  -10.3   137 hold endpoints
   FLAT TIMING FAIL

The worst hold path runs from ``u_port2/u_response.beat_data[253]_reg`` out of ``cpl_data[253]`` into
the top's staging register ``u_cpl_buffer.g_port[2].u_stage.g_slot[1].value[253]_reg``, -10.3 ps at
FF, where the top's own timing on the partition's views reads +23.7 ps. The FF view gives 310.8 ps from
``clk`` to ``cpl_data[253]`` at its smallest load, while flat timing has the pin 269.7 ps after the
partition's clock pin: the view is written under the partition's SDC, whose late derate of 1.05 goes
into the one table of each arc, and the top's early derate of 0.95 then scales that late table. All
137 failing endpoints are top registers behind the partitions' completion outputs. Sign-off times the
top on the views as given, so its slack check does not see them.

Third ECO pass (S53c)
---------------------

Three changes went into the ECO for a third pass on S53's second-pass database:

- the endpoint mender also runs ahead of the hold repair, on the extraction as read (commit 6350de7);
- a clock net whose loads miss the slew limit gets a BUFx12 at the centre of those loads (commit
  927d718), for sign-off's electrical misses below;
- the partition's arcs are timed early at 0.87 of their views (269.7 / 310.8) in place of 0.95, for
  hold only (commit 1f97b85).

The pass ran in a copy of the build folder, so that sign-off could read the second pass's layout
meanwhile: a second work tree at commit 1f97b85 with ``build`` linked to the copy, the second pass's
routed database renamed to ``routed_eco2.odb``, and the stamps of the passes before rewritten by hand
for the new script content. Those passes ran without the three changes, so a build from the committed
files differs from S53 there. A first try of the pass at commit 6350de7 (6 threads) was killed by
the kernel for memory in its route (27.3 GB) while sign-off ran beside it, and a second at commit
927d718 was stopped for the third change. ``make gds LEVEL=kamenz_sched THREADS=10`` then read:

.. code-block:: text

   eco_before: FF setup WNS 268.5 ps TNS 0.0 ps, hold WNS -7.7 ps TNS -19.2 ps
   eco: 7 clock loads of clknet_2_3__leaf_clktap_band_2_net over the slew limit behind a BUFx12 at (307.8, 146.5) um
   eco: 1 clock nets split for slew, 0 pins over the slew limit after
   eco_mend_hold: 201 endpoints under 10.0 ps, 188 mended, 13 left
   eco_hold_mend: SS setup WNS 7.7 ps TNS 0.0 ps, hold WNS 15.7 ps TNS 0.0 ps
   eco_hold_mend: FF setup WNS 268.5 ps TNS 0.0 ps, hold WNS 10.0 ps TNS 0.0 ps
   eco: 01:24:20 303 cells added, 0 removed, 1 resized or moved, 0 swapped to another Vt

The route took 35 min on ten threads (598 violations after its first iteration, none after its last)
and the route check found no marker. The finishing stage, on the extraction with the SDC's derates
alone (the partition's early derate of 0.87 is the ECO's own), read:

.. code-block:: text

   final: SS setup WNS 4.8 ps TNS 0.0 ps, hold WNS 15.7 ps TNS 0.0 ps
   final: FF setup WNS 269.4 ps TNS 0.0 ps, hold WNS 2.5 ps TNS 0.0 ps
   finish: worst clock pin slew 70.5 ps at u_cpl_buffer.u_output.ha_cpl_data[443]_reg/CLK, over both corners
   finish: cells 85603, cell area 13037.6 um2
   finish: utilization 58.6% of 129234.2 um2

with no slew or capacitance miss in its electrical report.

Flat timing of S53c and P13 (``scripts/flat_timing.py --jobs 2`` in the second work tree):

.. code-block:: text

   func     SS      3.4    15.7
   func     FF      265.8  -0.6
   Boundary ports: 56352 lines (port, placement, mode, corner, check) in boundary.csv, 3 with negative flat slack, 17763 over the top's share, 0 over the partition's share, 264 constant, 0 unmatched.
   FLAT TIMING FAIL

The 137 hold misses of S53 (-10.3 ps) are down to one endpoint per mode at FF, behind port 2's
``cpl_data[26]`` (-0.6 ps): the early derate of 0.87 leaves the ECO about 10 ps more hopeful than
flat timing at that pin, so the margin that the ECO keeps there is used up. A fourth pass, or views
without the late derate, would be needed; neither has been run.

``signoff run signoff/kamenz_sched.toml -j 4 --only slack,electrical,clocks --out
build/signoff/s53c_timing`` in the second work tree (not a sign-off, since it leaves checks out):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 2329 s
   PASS  slack        54 of 54 items passed, 2330 s

with setup +4.8 ps at SS and hold +2.5 ps at FF in ``func``, as the flow read them. The run's clocks
check did not finish, so S53c's port skew is not known. S53c's DRC is
that of S53 inside the partitions, since P13 is unchanged, and no full sign-off has judged it.

Next step: a new partition run with SRAM strap vias that keep M4.W.3 and timing views written
without the late derate in their early arcs, then a top on it with the ECO of commit 1f97b85 (which
also needs to balance the port register above, which has no path to a top-level port), a full
sign-off of both levels, flat timing and the README table. The clocks check of s53c_timing was still
running when the session that ran it ended, which stops it.

Partition P14: SRAM strap vias of one row
-----------------------------------------

The build folders of S53, S53c and P13 were lost with their machine, so P14 is
``make gds views LEVEL=kamenz_port THREADS=10`` from an empty build folder, begun on commit 2fa0072;
``flow/kamenz_port/sram_vias.tcl`` of commit ed8c1fd was committed before the ECO stage started, so
every stage's inputs are those of commit ed8c1fd, whose partition flow differs from P13's only in
that script. Every stage up to
the ECO repeated P13: the tree read setup -4.9 ps and hold -66.9 ps at SS before hold repair, and the
router's iterations left 9,958, 1,659, 1,360, 42, 1, 1 and 0 violations, as in P13. The route took
2 h 3 min on ten threads, with the landing run of the test command on four threads beside it (P13:
1 h 8 min alone). The ECO stage swapped the same 16 cells and then read:

.. code-block:: text

   sram_vias: 2464 SRAM strap vias re-formed with one row of cuts and M4 pads of 0.216 x 0.072 um
   final: SS setup WNS 3.4 ps TNS 0.0 ps, hold WNS 28.1 ps TNS 0.0 ps
   final: FF setup WNS 153.1 ps TNS 0.0 ps, hold WNS 6.1 ps TNS 0.0 ps
   finish: cells 38076, cell area 5108.0 um2
   finish: SLVT 7.5% of cells

Each via joins a 0.216 um M5 strap to a 0.096 um M4 supply bar of a queue SRAM. P13's via had two
rows of 0.216 x 0.024 um cuts and an M4 pad 0.216 x 0.096 um, the bar's own height; commit 2fa0072
made the pad 0.120 um tall (five times M4's minimum width), and commit ed8c1fd keeps one row of cuts
with a pad 0.072 um tall on the bar's lower edge (three times). The SRAM has no layout, and the
partition's DRC draws its LEF pins, so there the pad merges with its bar; at the top the pad stands
alone. The partition's DRC with the default draw runs on 36 of the 104 windows, among them windows 34
and 35, which hold 49 of these vias each (counted from the V4 cuts of the windows' GDS). With those
windows, ``signoff run signoff/kamenz_port.toml --only drc`` on the same database with each via form
(the earlier forms written back into P14's final database by a script outside the repository, and
the GDS streamed by ``flow/gds.sh``) read:

====================================  ===========================================================
Via form                              Partition DRC, windows 34 and 35 among the 36
====================================  ===========================================================
P13, two rows, pad 0.096 um           PASS: the pad is the bar's height and merges with it
commit 2fa0072, two rows, pad 0.120   FAIL: 28 of M4.AUX.3 ("M4 may not bend") at the pads, which
                                      overhang their bars by 0.012 um
P14, one row, pad 0.072 um            PASS (in signoff_p14 below)
====================================  ===========================================================

So the partition's DRC cannot show P13's fault, which is a fault of the pad standing alone: only the
top's GDS, where the SRAM's pins are not drawn, shows it (so_s53: 488 edges of M4.W.3). The deck
codes M4.AUX.1 as a grid of 24 nm on the shapes' x coordinates only, so the 0.120 um pads' edges
0.012 um off the bars' grid were not flagged. The one-row pad is inside its bar at the partition and
three times the minimum width alone at the top; no top with it has been signed off yet.

Sign-off of P14 (signoff_p14)
-----------------------------

``signoff run signoff/kamenz_port.toml -j 4 --record`` on commit f62bfbb (1,620 s, beside the top's
synthesis and placement):

.. code-block:: text

   PASS  slack        54 of 54 items passed, 835 s
   PASS  power        4 of 4 items passed, 1047 s
   PASS  ir           2 of 2 items passed, 1386 s
   PASS  drc          3 of 3 items passed, 1620 s
   SIGNOFF PASS kamenz_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

IR drop reads 0.260% on ``VDD`` (1.82 mV) and 0.241% on ``VSS`` (1.69 mV) against 0.8%, fed at the
same 360 points of each rail as P13, so halving the cuts of the SRAM strap vias did not move the worst
drop. Setup is +3.4 ps at SS, hold +6.1 ps at FF, power 31.257 mW at TT (an estimate), and DRC finds
no marker beyond the stock rules (14,509 stock markers). The recorded figures equal P13's, so
``runs/signoff.csv`` did not change.

P14's views: ``write_timing_model`` in one session at FF on P14's final database, once under the view
SDC and once with every derate set to 1.0 (a script outside the repository), wrote two identical
files, so the views carry no derate. The hold that the top reads better than flat timing through the
partitions' outputs comes from each arc's single table, written from its latest path.

Top S54 on P14
--------------

``make gds LEVEL=kamenz_sched THREADS=11`` on commit f62bfbb from an empty top build folder, on P14's
views. Its tree repeats S53's: setup -24.7 ps and hold -15.4 ps at SS and -16.5 ps at FF after the
tree, 690 tree buffers; its global route too: overflow 199 in the first pass and 0 after repair,
then setup -60.5 ps (TNS -1.07 ns) at SS and hold -19.5 ps at FF on the route's parasitics, with 52
slew misses at SS. Its detailed route (eleven threads) left 34,037 violations after its first
iteration and was in its second, at 17,975 halfway through, when the session that ran it ended,
which stops it; its four ECO passes, sign-off and flat timing had not run.

Next step: run ``make gds LEVEL=kamenz_sched`` again on P14 (the stages before the detailed route are
kept in the build folder where it survives, and rebuilt from the committed files otherwise), with
the ECO of commit 2269ec5, which moves the late port register at ``scan_in[0]``; then
``signoff run signoff/kamenz_sched.toml --record`` with P14's report at
``build/signoff/kamenz_port``, ``scripts/flat_timing.py``, ``scripts/scan_shift.sh kamenz_sched`` and
``scripts/check_targets.py --level kamenz_sched``. The channel above the keep-out is expected to
fail again, since S54's placement repeats S53's.
