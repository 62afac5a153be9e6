RTL faults, the top's mutants and the IR feeds (P12, S51)
=========================================================

Four faults of the RTL were mended in commit 7a34365, each with a bench test that fails before it
(commits 3dbad58 and bdcb2a6), and the design is being laid out once more on that RTL: the partition
as P12, the top as S51. The same RTL lets the sign-off command judge the top's mutants, and both IR
runs are now fed at their real supply points.

Faults and tests
----------------

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Fault
     - Cause and mend
     - Test, and its first failure before the mend
   * - Requests to ways 4 and 5 hang at ``WAYS`` = 6
     - ``u_port0`` to ``u_port3`` took ``kamenz_port``'s default ``WAYS`` of 4. The top now passes its ``WAYS``.
     - ``six_ways`` (``scripts/bench_ways.sh``): node 3 ``WAY_LIMIT`` 4 reads 0 after a write of 0x3f
   * - A queue with an empty head buffer gets no refill while the other queue issues
     - The way's SRAM read port went to the issuing queue, or to the read queue. A starved queue (empty head buffer, no read in flight) now goes first while the other queue holds an entry or has one in flight.
     - ``issue_one_way``: port 0 picked tag 102 ahead of the older ready write 101. ``credits_limits``: port 2 issued nothing at edge 5210 although write 361 was ready
   * - Port ``STATUS`` reads 0 just after a ring reset
     - ``kamenz_port_ring`` reset its handshake and status synchronizers with the ring reset. They now run through it, as node 0's do.
     - ``ring_reset``: node 1 ``STATUS`` read 0 at the third ``ring_clk`` edge, expected 0x14
   * - Request address bits 39:38 tied to 0 by ``read_slang``
     - ``mod3_add`` and ``mod3_digit`` were static and called from several processes. Every such function is now ``automatic``.
     - ``decode`` on the ``read_slang`` netlist (``scripts/bench_slang.sh``): 12 driver conflicts, tag 184 issued on the wrong port

The flow's own synthesis reads the RTL with ``read_verilog``, which elaborated the decoder's
functions correctly, and the top's synthesis of the mended RTL has 59,550 cells, the number recorded
for S49. The pass-through of ``WAYS`` needed two changes around it:

- The top's synthesis stopped with ``Module `kamenz_port' referenced in module `kamenz_sched' in
  cell `u_port3' does not have a parameter named 'WAYS'``, because the partition's Liberty view was
  its black box. It now reads the partition's RTL ports with ``-lib``, asserts that all four are
  built with ``WAYS`` = 4 and drops the parameter (commit 6d1feeb).
- The partition's first sign-off run on P12 stopped in mutants, power, IR and gatesim with
  ``%Error-PINNOTFOUND: rtl/kamenz_sched.v:258:10: Parameter not found: 'WAYS'``, since its netlists
  have no parameter, and its design check failed ``bench/parameters``. The partition's bench now
  reads ``tb/kamenz_sched_port.v``, the top without the four overrides, written by
  ``scripts/port_bench_top.sh`` (commit cb1fa95).

The top's mutants
-----------------

With the functions ``automatic``, ``signoff run signoff/kamenz_sched.toml --only mutants`` builds
its mutated netlist, which stopped at a syntax error in every run from so_mutants8 to so_mutants13.
On the bench of commit 3dbad58 it caught 23 of 30 mutants over all modules (26 needed) and 15 of 20
in control (so_mutants14, 1,096 s at -j 4). The survivors got new checks (commit bdcb2a6, listed
in the Top-level testbench guide under "Sign-off mutants"), and the same command then read:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 570 s

with 29 of 30 caught and 20 of 20 in control (so_mut_c). The survivor is a note store's clock gate
with its test enable held at 0, which no functional run reaches, since ``scan_en`` is 0 in all of
them.

IR feed points
--------------

``scripts/ir_sources.tcl`` reads the top's power grid and writes the ``[power] sources`` of both
sign-off runs (commit 4f7359f). The partition's run is fed at the 168 crossings of each rail's M6
pins with the top's M7 straps, the same for all four placements, and the top's at 76 ``VDD`` and
65 ``VSS`` points on 11 of the 20 M9 stripes of each rail, 43.2 um apart across the stripes and
50 um along them. Until then both runs fed every supply pin over its whole length. The points were
written from the power grid of a top floorplan on P12's placed views (scratch build), and
``make ir-sources`` on S51's own power grid writes the same files.

Partition P12
-------------

``make gds views LEVEL=kamenz_port THREADS=8`` on commit 7a34365, from an empty build folder. The
mend of the ring synchronizers removes their reset logic, so the floorplan's cell area is 4,044.2
um2 and the outline 77.328 x 129.600 um (P11: 77.382 x 129.600 um). The top's partition pitch stays
at 86.4 um and its die becomes 428.760 x 305.100 um.

==========================  ===============================  ===============================
Stage                       P12                              P11
==========================  ===============================  ===============================
Clock tree, before hold     -8.2 ps setup, -55.2 ps hold     not recorded here
repair                      at SS, -58.1 ps hold at FF
Global route, repaired      -7.1 ps (TNS -0.14 ns) at SS,    -11.6 ps (TNS -0.32 ns) at SS,
                            hold +9.1 ps at FF, overflow 0   hold +9.0 ps at FF, overflow 0
Detailed route              0 violations, 3 h 2 min on 8     0 violations, 1 h 41 min on 6
                            threads                          threads
Vt-swap ECO, extraction     36 cells, setup +2.4 ps at SS,   setup +2.7 ps at SS, hold +5.9 ps
                            hold +6.0 ps at FF               at FF
Cells                       38,248, 5,124.7 um2, 65.7%,      38,234, 5,120 um2, 65.6%
                            SLVT 7.8%
==========================  ===============================  ===============================

The new refill terms come from registers and sit ahead of the grant on the credit-to-pick path, and
the global route reads 4.5 ps better than P11's. The router's second iteration alone took about 50
minutes with 1,611 violations left after the first; its cause was not traced.

Sign-off of P12
---------------

``signoff run signoff/kamenz_port.toml -j 4`` on commit cb1fa95 (signoff_p12, 2,242 s):

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1688 s
           fail drop/VDD: 2.062 % (at most 0.8), 14.4 mV at g_way[3].u_way.u_sram.u_macro (72.068, 85.104)
           fail drop/VSS: 1.7056 % (at most 0.8), 11.9 mV at g_way[1].u_way.u_sram.u_macro (5.26, 84.72)
   PASS  slack        54 of 54 items passed, 1046 s
   PASS  mutants      2 of 2 items passed, 2242 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL kamenz_port (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults

Setup is +2.4 ps at SS and hold +6.0 ps at FF, power 31.3 mW, and every figure lies within the
record that P11 set. The IR run is the first one fed at the strap crossings. The ``VDD`` crossings
lie at x = 1.208 + 10.8 k um (k = 0 to 6) and the ``VSS`` crossings at 10.952 + 10.8 k um, on
every M6 pin of the rail. The next ``VDD`` strap, at 76.808 um, and the ``VSS`` strap before the
first, at 0.152 um, fall outside the partition's M6 pins, which run from 1.08 to 76.248 um. The
queue SRAMs of ways 2 and 3 stand at x = 67.9 to 76.2 um, so their ``VDD`` comes along M5 and M6
from the crossings at 66.0 um, and those of ways 0 and 1 take their ``VSS`` from 10.95 um. Each SRAM
is taken at 2 mW. The worst standard cells read 6.8 mV on ``VDD``, at the east edge. Fed over its
whole M6 pins the same kind of run read 0.70% on P11.

A trial then fed the same layout at 192 points per rail: the 168 crossings and one more strap of
each rail at the edges, ``VDD`` at x = 75.9 um and ``VSS`` at 1.4 um, on every M6 pin of the rail
(``signoff run --only ir`` with a trial feed list outside the tree, run ir_trial on commit 951efe5).
It read 1.25% on ``VDD`` (8.72 mV) and 1.34% on ``VSS`` (9.37 mV), both at way 3's queue SRAM,
against 0.8%. Edge straps alone therefore do not meet the limit. Fed over its whole M6 pins, the
partition read 0.70%, so most of the drop lies below M6, in the M5 straps and the SRAMs' M4 bars,
and the rest along M6 between straps 10.8 um apart. A grid that meets 0.8% at the crossings needs
both: straps of each rail closer over the SRAM columns, and more of the partition's own M5 straps or
M4-to-M5 connections over each SRAM. Either changes a grid and needs a new layout of the partition
and of the top, which has not been run.

Top S51
-------

``make gds LEVEL=kamenz_sched THREADS=10`` on P12's views, started on commit 3dbad58 (the later
commits up to a956a72 change no input of its stages). Synthesis gives 59,550 cells, as for S49.
Detailed placement reads +0.65 ps of setup with ideal clocks (S42: -16.3 ps, the release: -18.5
ps), and the tree, before the global route's repair, -8.6 ps of setup and -45.4 ps of hold at SS and
-71.4 ps at FF with 673 tree buffers (the release: -31.3, -79.0 and -86.6 ps after the tree's
repair). The global route's first pass overflowed 168 times, and after its repair it reads:

.. code-block:: text

   route_global: overflow 0 after repair
   route_global: SS setup WNS -28.7 ps TNS -228.2 ps, hold WNS 20.7 ps TNS 0.0 ps
   route_global: FF setup WNS 317.3 ps TNS 0.0 ps, hold WNS -1.6 ps TNS -3.1 ps
   route_global: SS electrical misses 30: slew 30, capacitance 0, fanout 0

against -118.0 ps of setup in the release and -19.7 ps in S42.

``make gds LEVEL=kamenz_sched THREADS=10`` was started again on commit 951efe5 with the build folder
kept, and began at the detailed route. The route took 2 h 5 min on ten threads (peak 26.3 GB): 34,400
violations after the first iteration, 5,686 after the second, and 2 left after the last, both M3
spacing between a net and the lower edge of banks 1 and 4. The ECO (``eco_repair.tcl`` with the bank
clock delays of commit 4e2863b) read the extraction of the routed layout and repaired it:

.. code-block:: text

   eco_before: SS setup WNS -28.2 ps TNS -238.2 ps, hold WNS 11.9 ps TNS 0.0 ps
   eco_before: FF setup WNS 331.1 ps TNS 0.0 ps, hold WNS -4.7 ps TNS -25.8 ps
   eco: 33 early port registers behind 13 clock buffers
   eco_setup: SS setup WNS 6.5 ps TNS 0.0 ps, hold WNS 4.4 ps TNS 0.0 ps
   eco_skew: 2 delay buffers in front of bank clock pins
   eco_hold: SS setup WNS 16.6 ps TNS 0.0 ps, hold WNS 16.1 ps TNS 0.0 ps
   eco_hold: FF setup WNS 331.1 ps TNS 0.0 ps, hold WNS 10.0 ps TNS 0.0 ps
   eco: 02:20:09 404 cells added, 0 removed, 0 resized or moved, 7 swapped to another Vt
   eco: 02:20:14 787 nets to route again (1 from the router's violations), 383 wires taken off

The delays went in front of banks 0 and 7, whose write pins had 6.5 and 8.5 ps of setup. The ECO's
route took 1 h 8 min on ten threads (1,975 violations after its first iteration) and left 2
markers, both M3 spacing between net25317 and the routing keep-out that the ECO puts along bank 4's
lower edge, 11 nm from its wire. ``eco_route.tcl`` counted them before it removed the keep-outs, and
the stage failed. The router's checker on the routed database without the keep-outs
(``drt::check_drc`` in a box of 1 um round each marker) reports no marker of net25317 there: the wire
ends 61 nm below the bank's edge. The count now sits in a stage of its own,
``flow/kamenz_sched/eco_route_check.tcl`` (commit f16e366), which judges every marker against a
keep-out so and counts every other marker as a violation; it fails on its bad inputs in
``tests/cases/eco_route_check_cases.sh``, among them an obstruction added 5 nm below the keep-out
beside the same wire. The route itself did not change, so its database was kept: the stamp of the
``eco_route`` stage was written by hand from the new script's content, and ``make gds`` went on from
the check (``eco_route_check: 0 violations``) through the finishing stage and the GDS. The finishing
stage reads, on the extraction of the repaired layout:

.. code-block:: text

   final: SS setup WNS 17.3 ps TNS 0.0 ps, hold WNS 16.7 ps TNS 0.0 ps
   final: FF setup WNS 331.2 ps TNS 0.0 ps, hold WNS 2.4 ps TNS 0.0 ps
   finish: worst clock pin slew 54.1 ps at u_port2/clk, over both corners
   finish: cells 81070, cell area 12693.6 um2
   finish: utilization 58.3% of 129234.2 um2
   finish: SLVT 5.2% of cells

S49 read +8.1 ps of setup and +5.6 ps of hold at FF, release 1.0's top -1.8 ps and -3.0 ps.

Own checks and flat timing on S51 and P12
-----------------------------------------

All on commit f16e366 or 5dc5a1b (the later one changes the bench only), on the final databases and
netlists of S51 and P12:

- ``python3 scripts/check_targets.py --level kamenz_port``: PASS, 4 of 4 (utilization 54.41% at the
  floorplan, 65.69% routed; SLVT 7.8%; clock tree and clock slew reported).
- ``scripts/scan_shift.sh kamenz_port build/kamenz_port/final.v``: PASS, 4,738 flops on 2 chains.
- ``scripts/scan_shift.sh kamenz_sched build/kamenz_sched/final.v build/kamenz_port/final.v``: PASS,
  32,458 flops on 10 chains.
- ``python3 scripts/check_targets.py --level kamenz_sched``: FAIL, 5 of 7 before the top's sign-off.
  ``keepout_layout``, ``keepout_gds``, ``slvt`` (5.2%), ``clock_tree`` and ``clock_slew`` pass.
  ``ir_share`` failed because it reads the top's figure from the default sign-off folder, which this
  run did not use (judged again below). ``channels`` fails:

  .. code-block:: text

     [channels] channel between u_port0 and u_port1: 9.07 um, limit 12 um
     [channels] gap between u_port1 and u_port2: 52.27 um, cells cover 1503 of 6774 um2
     [channels] channel between u_port1 and u_port2: widest empty stretch 18.35 um over y = 40.00 to 52.11 um, limit 12 um
     [channels] channel between u_port2 and u_port3: 9.07 um, limit 12 um

  The stretch lies straight above the keep-out, 12.11 um tall. S49 had cells there (widest empty
  stretch 7.68 um), with the same floorplan, the same target density and about the same cell area
  in the gap (1,502 um2). The placement of S51 left those rows empty; why has not been traced.
  The clock tree reads an insertion of 533.5 to 763.4 ps at SS on ``clk`` (mean 621.7 ps), and the
  partitions' mean arrival is 16.1 ps after the top registers' mean.

``make flat FLAT_JOBS=3`` (``scripts/flat_timing.py`` on both final netlists and extractions, nine
sessions of about 8 minutes) passes:

.. code-block:: text

   func     SS      2.4     22.6  0.0        0           0          0            519       done
   func     TT      246.4   13.3  0.0        0           0          0            527       done
   func     FF      327.6   2.4   0.0        0           0          0            524       done
   shift    SS      836.7   22.6  ...
   Boundary ports: 56352 lines (port, placement, mode, corner, check) in boundary.csv, 0 with negative
   flat slack, 25425 over the top's share, 0 over the partition's share, 264 constant, 0 unmatched.
   FLAT TIMING PASS

Flat setup at SS (+2.4 ps) is 14.9 ps below the top's own figure (+17.3 ps), and flat hold at FF
(+2.4 ps) equals it. 25,425 boundary lines use more than the top's share of their budget (S49:
14,947), and none more than the partition's.

Top sign-off on S51 (so_s51)
----------------------------

``signoff run signoff/kamenz_sched.toml -j 12 --record --out build/signoff/so_s51`` on commit f16e366
took 3 h 50 min and ended:

.. code-block:: text

   FAIL  slack        54 of 55 items passed, 5307 s
           fail pending/*: nothing fails under the pending row kamenz_sched:slack: remove the row
   FAIL  clocks       21 of 24 items passed, 12754 s
           fail port_skew/func/SS/clk: 0.11981 ns (at most 0.0588), g_steer[2].u_fifo.entries[2][50]_reg/CLK at 0.7013, mean 0.5815; 1 of 646 port registers over
   FAIL  ir           0 of 2 items passed, 13112 s
           fail drop/VDD: 3.5687 % (at most 2.2), 25 mV at u_port2 (279.192, 69.501)
           fail drop/VSS: 4.1123 % (at most 2.2), 28.8 mV at u_port2 (279.192, 69.117)
   FAIL  levels       0 of 1 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row kamenz_sched:record: remove the row
   SIGNOFF FAIL kamenz_sched (not signed off): 25 passed; failed: ir, slack, clocks, levels, record

Slack passes in every mode and corner (setup +17.3 ps at SS; hold +16.1, +12.6 and +2.4 ps at SS, TT
and FF), as do electrical, routing (0 violations), DRC (0), LVS, crossings, gatesim, equiv, mutants
(29 of 30, 20 of 20), coverage (99.52% and 99.29%), the bench (7 and 7 cycles, 1,000 issues and 998
lines per 1,000 cycles) and power (213.6 mW at TT, an estimate). The rows ``kamenz_sched:slack`` and
``kamenz_sched:record``, written for S50, are removed, and the run wrote S51's figures to
``runs/signoff.csv``. New rows hold the three misses: IR drop on the real supply points (3.57% and
4.11% against 2.2%, worst inside ``u_port2``; S49 read 1.83% fed over whole stripes), the port skew of
one late register in steering FIFO 2 (119.8 ps after the mean at SS), and levels, since the
partition's sign-off fails on IR. None of the three has been traced further or repaired.
