Top level: repair ECO on the routed layout (S44 to S49)
=======================================================

S42's routed layout (commit c2ba16f, runs/ "Top level: registered permit and crowded flag, early clocks, placement for timing") misses setup by 12.1 ps at SS at 3 endpoints, hold by 31.4 ps at SS and 24.4 ps at FF at the home agent's request inputs and the link layers' credit inputs, and the slew limit at 44 pins, and its router leaves one M3 spacing marker at bank 4's lower edge. ``flow/kamenz_sched/eco_repair.tcl`` and ``flow/kamenz_sched/eco_route.tcl`` repair it on its own extraction, as a scripted stage of the flow (``make eco LEVEL=kamenz_sched``, now the top's default). Both runs below start from S42's ``routed.odb`` and read P11's partition views (S42 was built on P10's, which differ by three hold buffers at one input). Each ran with eight threads, from the flow's scripts by hand in a build folder of its own, with S42's database linked in.

The stage:

- extracts the routed layout in a session of its own (the platform's rules, as the finishing stage), and reads that SPEF at SS and FF; nets that the repair changes get the placement estimate with the fitted wire RC (1.5 times the platform's);
- opens an incremental global route on the routed layout's guides (``global_route -start_incremental``);
- repairs slew and capacitance (``repair_design``), setup at SS, and hold at SS and FF with 5 ps of setup kept;
- legalizes only the new and resized cells, with every other cell locked;
- takes the wires off the nets whose pins the edits changed and off the nets of the router's own violations (here ``net22305``), and closes the incremental global route, which routes only those nets again;
- routes the layout in detail in a stage of its own (``eco_route.tcl``), which now fails on any violation that it leaves.

S44: first round
----------------

Hold margin 10 ps, one ``repair_design`` pass. The stage's log:

.. code-block:: text

   eco_before: SS setup WNS -12.1 ps TNS -22.8 ps, hold WNS -31.4 ps TNS -1504.1 ps
   eco_before: FF setup WNS 353.5 ps TNS 0.0 ps, hold WNS -23.1 ps TNS -3100.2 ps
   eco_setup: SS setup WNS 7.1 ps TNS 0.0 ps, hold WNS -31.4 ps TNS -1504.1 ps
   eco_hold: SS setup WNS 7.1 ps TNS 0.0 ps, hold WNS 26.0 ps TNS 0.0 ps
   eco_hold: FF setup WNS 353.5 ps TNS 0.0 ps, hold WNS 10.0 ps TNS 0.0 ps
   eco: 07:14:41 1096 cells added, 0 removed, 0 resized or moved, 3 swapped to another Vt
   eco: 07:14:45 2150 nets to route again (1 from the router's violations), 1054 wires taken off

The repair took 2 minutes after a 3-minute extraction, and the incremental global route one more. The detailed route took 49 minutes (its first iteration, which works on every tile, 20 minutes, with 1,128 violations; 0 after the sixth), at up to 26.6 GB. The finishing stage then read on its own extraction:

.. code-block:: text

   eco_route: 0 violations left by the router
   final: SS setup WNS 7.7 ps TNS 0.0 ps, hold WNS 20.4 ps TNS 0.0 ps
   final: FF setup WNS 352.9 ps TNS 0.0 ps, hold WNS 5.3 ps TNS 0.0 ps
   finish: worst clock pin slew 62.5 ps at u_port0/clk, over both corners
   finish: cells 83699, cell area 12775.8 um2
   finish: utilization 58.4% of 129250.6 um2

Setup, hold and routing are met on the flow's extraction, but 36 pins still miss the slew limit (569.0 ps at ``wire32643/A``). ``repair_design`` finds the misses on the extracted parasitics (30 nets with its 10% margin) but plans its buffers on the estimate, and inserted only 8 buffers. The nets that it left run 50 to 100 um along the banks' lower edge (y = 160 to 163 um), in the band's most crowded rows: ``net25307`` has 56 um between its pins and reads 7.4 kohm and 66 fF extracted, and ``net38752`` is driven by a BUFx16f and reaches 451 ps at its far pins. That is 2.5 to 4.5 times the fitted estimate's resistance and capacitance for their span.

S45: second round
-----------------

The stage now runs a second ``repair_design`` pass with five times the platform's wire RC and a wire length limit of 2,000 um. The misses are still found on the extraction, so only they are repaired; the high length limit keeps the heavier estimate from marking every long net. The hold margin is 15 ps, since S44's 10 ps ended at +5.3 ps at FF after routing. The stage's log:

.. code-block:: text

   [INFO RSZ-0034] Found 30 slew violations.
   [INFO RSZ-0038] Inserted 8 buffers in 30 nets.
   [INFO RSZ-0034] Found 22 slew violations.
   [INFO RSZ-0038] Inserted 51 buffers in 22 nets.
   eco_hold: SS setup WNS 7.7 ps TNS 0.0 ps, hold WNS 26.5 ps TNS 0.0 ps
   eco_hold: FF setup WNS 353.5 ps TNS 0.0 ps, hold WNS 15.0 ps TNS 0.0 ps
   eco: 08:30:14 5349 cells added, 0 removed, 0 resized or moved, 3 swapped to another Vt
   eco: 08:30:18 10529 nets to route again (1 from the router's violations), 5180 wires taken off

After the heavy pass no pin misses on the stage's own parasitics (``eco_design_heavy_electrical.txt``; 39 before it). The hold repair found 4,807 endpoints under the 15 ps margin (717 under 10 ps in S44), and its 232 repaired pins took 5,290 hold buffers (S44: 1,088), so this round added five times S44's cells and took the wires off 10,529 nets. The detailed route's first iteration left 6,419 violations (S44: 1,128), and 35 minutes in, in its third iteration, the router stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin g_steer\[1\].u_fifo.entries\[5\]\[46\]_reg/D does not have access point

The register was not moved, so the new cells legalized beside it left its pin without access. S45 is not finished. The hold margin goes back to 10 ps, which S44 routed clean with.

S46: port registers' clocks
---------------------------

A clocks-only sign-off run on S42 (``signoff run signoff/kamenz_sched.toml --only clocks -j 3``, run so_clocks_s42, 7,588 s) passed 23 of 24 items and failed one:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.064062 ns (at most 0.0588), u_cpl_buffer.u_output.ha_cpl_data[276]_reg/CLK at 0.505, mean 0.569; 8 of 646 port registers over

Clock-pin slew passes at TT (42.3 ps at ``u_port0/clk``; the flow's 62.5 ps is at SS), and port skew passes at TT and FF. The mean is that of every register of ``clk`` (569.0 ps at SS, as ``mean_clock_arrival`` gives it), not of the port registers alone (558.4 ps). The early registers are completion output registers behind three gate copies of the output stage, whose short leaf nets sit near the north taps; the latest port register comes 17.3 ps after the mean.

The ECO now finds the registers on the interface's port paths (inputs ``ha_*``, ``ll*`` and ``ring_in_*``, outputs ``ha_*``, ``ll*`` and ``ring_out_*``; scan, test and reset ports left out, since the scan enable reaches every register), reads their clock arrival against the mean of every register at SS and FF, and puts a BUFx2 in front of each group of registers on one leaf net that come more than 40 ps early, before the other repairs. On S42's extraction:

.. code-block:: text

   eco: 692 registers on port paths
   eco: SS mean clk arrival 569.0 ps, port registers from -64.1 to +17.3 ps of it
   eco: FF mean clk arrival 346.9 ps, port registers from -45.2 to +7.6 ps of it
   eco: 11 early port registers behind 3 clock buffers
   eco: SS mean clk arrival 569.1 ps, port registers from -38.9 to +17.3 ps of it
   eco: FF mean clk arrival 346.9 ps, port registers from -30.3 to +7.6 ps of it

The offsets after the buffers leave out the wires of the three new nets, which have no parasitics until the repair estimates them. The rest of S46 is S45's stage with the hold margin at 10 ps:

.. code-block:: text

   [INFO RSZ-0046] Found 720 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 105 hold buffers.
   eco_hold: SS setup WNS 7.1 ps TNS 0.0 ps, hold WNS 26.0 ps TNS 0.0 ps
   eco_hold: FF setup WNS 353.5 ps TNS 0.0 ps, hold WNS 10.0 ps TNS 0.0 ps
   eco: 10:05:13 1153 cells added, 0 removed, 0 resized or moved, 3 swapped to another Vt
   eco: 10:05:17 2235 nets to route again (1 from the router's violations), 1082 wires taken off

S46's detailed route took 45 minutes (its first iteration 20 minutes with 2,091 violations, then 104, 95, 5 and 1), at up to 26.9 GB. It ends with one violation, the one that S42's first route left on the same net:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:net22305 inst:u_cpl_buffer.g_bank\[4\].u_bank.u_macro
       bbox = (146.9880, 164.9840) - (147.0060, 165.0000) on Layer M3

``net22305`` runs from a BUFx6f at x = 201.2 um to a buffer four rows under bank 4 (x = 145.4 um) and to one in the last row under the gap beside it; the router leaves an M3 end at the bank's lower edge. S44, with nearly the same nets taken off, routed it clean. The stage stopped on it as it now must, and the finishing stage and the GDS were then run on the routed database by hand:

.. code-block:: text

   final: SS setup WNS 6.6 ps TNS 0.0 ps, hold WNS 23.8 ps TNS 0.0 ps
   final: FF setup WNS 353.0 ps TNS 0.0 ps, hold WNS 7.1 ps TNS 0.0 ps
   finish: worst clock pin slew 68.6 ps at u_cpl_buffer.u_output.ha_cpl_data[260]_reg/CLK, over both corners
   finish: cells 83756, cell area 12792.4 um2
   finish: utilization 58.4% of 129250.6 um2
   finish: SLVT 5.0% of cells

No pin misses a slew, capacitance or fanout limit on the finishing stage's extraction (``final_electrical.txt`` is empty; S44: 36, S42: 44). The worst clock-pin slew is now at SS, at one of the registers behind the new BUFx2 (the sign-off limit of 60 ps is judged at TT). The ECO's port register probe on the final database reads:

.. code-block:: text

   eco: SS mean clk arrival 569.3 ps, port registers from -36.4 to +20.0 ps of it
   eco: FF mean clk arrival 346.0 ps, port registers from -28.3 to +6.1 ps of it

=======================================  ================  ================  ================
Figure, flow's extraction                S42               S44               S46
=======================================  ================  ================  ================
Setup at SS                              -12.1 ps          +7.7 ps           +6.6 ps
Hold at SS / FF                          -31.4 / -24.4 ps  +20.4 / +5.3 ps   +23.8 / +7.1 ps
Slew misses                              44                36                0
Port registers against the mean, SS      -64.1 ps          not read          -36.4 ps
Router violations                        1                 0                 1
Cells                                    82,603            83,699            83,756
=======================================  ================  ================  ================

``scripts/scan_shift.sh kamenz_sched`` on S46's and P11's final netlists flushed all ten chains (32,458 flops).

Flat timing on S46 and P11
--------------------------

``python3 scripts/flat_timing.py --jobs 2`` on S46's and P11's final netlists and the finishing stages' extractions (one SPEF for every corner), from a worktree of commit 52e18e3, took 22 minutes and failed:

.. code-block:: text

   mode     corner  setup   hold   setup TNS  setup ends  hold ends
   func     SS      6.6     23.8   0.0        0           0
   func     TT      235.7   14.7   0.0        0           0
   func     FF      341.6   -16.7  0.0        0           42
   shift    SS      828.2   -2.8   0.0        0           1
   shift    FF      1001.1  -16.7  0.0        0           42
   - func FF: 29 boundary port checks with negative flat slack, worst -16.7 ps hold at u_port3/req_data[16]
   FLAT TIMING FAIL

Setup passes in every mode and corner. Hold misses at FF at 42 endpoints, all on paths from the steering FIFOs into the partitions' queue SRAM write pins (worst ``g_steer[3].u_fifo.request_inverted[16]_reg`` into partition 3's ``wdata_in[16]``), and by 2.8 ps at SS in the test modes at partition 0's ``ring_rst_n``. At FF the report puts the top's part of the request inputs at -9.9 to -38.1 ps of its hold share, so the top's hold repair on the partition's view does not leave the margin that the flat run asks for there (S28: -158.2 ps at SS and -145.2 ps at FF in the flat run).

The top's own timing on the partition's FF view reads the worst of these paths at +7.1 ps (the flow's final timing at FF, one corner loaded): the view asks 107.4 ps of hold at ``u_port3/req_data[16]`` after the clock pin. In the flat run the same data arrives at the pin at 367 ps and needs 116.7 ps more to reach the SRAM's ``wdata_in[16]``, whose write clock comes 198 ps after the partition's clock pin, with 50 ps of hold, so the requirement at the pin is about 133 ps. The view therefore asks about 26 ps too little at this pin at FF. Where that comes from (the clock latency or derate that ``write_timing_model`` uses for the internal hold check) is not traced. Until it is, the top's hold repair at the partitions' request inputs needs a margin of about 30 ps at FF on the view, which the next ECO can add at those pins only, since their setup slack is 280 ps or more at SS.

Sign-off of S46
---------------

``signoff run signoff/kamenz_sched.toml -j 10 --record --out /var/cache/kamenz-exp/signoff_s46``, from a worktree of commit 52e18e3 whose build folder links S46 and P11, took 3 h 11 min:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 3182 s
   PASS  electrical   19 of 19 items passed, 4128 s
   PASS  slack        54 of 54 items passed, 4134 s
   PASS  drc          3 of 3 items passed, 5062 s
   PASS  ir           2 of 2 items passed, 6760 s
   PASS  clocks       24 of 24 items passed, 10301 s
   OPEN  routing      5 of 6 items passed, 11371 s
           fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: inst:u_cpl_buffer.g_bank[4].u_bank.u_macro and net22305 at 146.997 164.992 um
   FAIL  levels       0 of 1 items passed, 0 s
           fail kamenz_port: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL kamenz_sched (not signed off): 26 passed; failed: levels; open: mutants, routing; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +6.6 ps at SS, and hold +23.8, +14.7 and +7.1 ps at SS, TT and FF in the functional mode (+20.1 ps at SS in shift and capture). ``levels`` looks for the partition's own sign-off report under the run's ``build/signoff`` or at the macro's report. P11's run (signoff_p11, SIGNOFF PASS on this GDS) was written to another folder, so the check found none; the next run needs that report linked there. The run wrote its 17 figures to ``runs/signoff.csv``.

S47 to S49: the ECO on P11c's views
-----------------------------------

The partition's views now carry input checks raised to the partition's own paths (P11c, described in
"Partition views: input checks from the partition's own paths"), which explains the 26 ps that flat
timing of S46 found missing at ``req_data[16]``. S47 to S49 run the ECO again on S42's routed layout,
on P11c's views, each by ``openroad`` on ``flow/kamenz_sched/eco_repair.tcl``, ``eco_route.tcl``,
``flow/finish.tcl`` and ``flow/kamenz_sched/gds.sh`` with eight threads (scripts by hand in
``/var/cache/kamenz-exp/e47`` to ``e49``, ``run.sh``, with ``ECO_ROUTE_VIOLATIONS_ALLOWED=1`` so that
the finish runs on a route with violations). On P11c's views, S42's routed layout reads hold -43.6 ps
at FF (TNS -10.8 ns), where P11's views read -24.4 ps; the worst endpoints are the link layers' credit
and response inputs into the partitions.

- S47 (commit 42c3307): the hold repair added 2,507 cells, most of them BUFx2 in the 5.4 um strip
  between the south edge and the partitions, where the link layers' ports enter. The route took 36
  minutes and left one violation: net22305's M3 spacing marker at bank 4's lower edge, 0.4 um east of
  the end of a 2 um routing keep-out that the ECO now puts at the earlier route's marker. The finish
  read setup -422.2 ps at SS and -57.3 ps at FF: four port nets of ``ll3_rsp_data`` (bits 244, 249,
  250 and 252) were routed round detours, up to 65 fF on ``ll3_rsp_data[250]``, with 1,482 ps of slew
  at the hold buffer behind it. Not kept.
- S48 (commit eeb1007): the keep-out along bank 4's whole lower edge, 0.05 um deep on M3. Stopped in
  its detailed route, since its hold repair was S47's and would leave the same detours.
- S49 (commit 05e839d): the hold repair may also use the kit's hold buffers HB1xp67 to HB4xp67, which
  the flow otherwise bars with every ``*xp*`` cell. It chose HB4xp67 (about three times a BUFx2's delay
  in 1.4 times its width) 1,290 times and added 1,365 cells in all. 2,682 nets were routed again, with
  1,317 wires taken off. The detailed route took 35 minutes (31 minutes for its iterations, 1,866
  violations after the first, then 95, 72, 3, 3 and 0) at up to 27.9 GB, and left no violation.

S49 on the flow's extraction (``flow/finish.tcl``):

.. code-block:: text

   final: SS setup WNS 8.1 ps TNS 0.0 ps, hold WNS 23.8 ps TNS 0.0 ps
   final: FF setup WNS 339.0 ps TNS 0.0 ps, hold WNS 5.6 ps TNS 0.0 ps
   finish: worst clock pin slew 68.6 ps at u_cpl_buffer.u_output.ha_cpl_data[260]_reg/CLK, over both corners
   finish: cells 83968, cell area 12845.5 um2
   finish: utilization 58.4% of 129250.6 um2
   finish: SLVT 5.0% of cells

No slew, capacitance or fanout limit is missed. The port registers lie from -38.9 to +17.3 ps of the
mean clock arrival at SS after the ECO's three clock buffers, as in S46. The hold figures at the
partitions' inputs rest on the queue SRAMs' typical-only view through P11c, so they are estimates.

Flat timing on S49 and P11
--------------------------

``python3 scripts/flat_timing.py --jobs 2`` on S49's and P11's final netlists and extractions
(``--top-netlist``, ``--top-spef`` and the partition's likewise given by path), from a checkout of
commit 875bca3 (whose ``flow/flat_timing.tcl`` applies the partition's false paths to its copies), took 17 minutes beside the
sign-off run of S49 and passed:

.. code-block:: text

   mode     corner  setup   hold  setup TNS  setup ends  hold ends
   func     SS      6.7     23.8  0.0        0           0
   func     TT      236.3   14.7  0.0        0           0
   func     FF      319.6   5.6   0.0        0           0
   shift    SS      828.2   23.8  0.0        0           0
   shift    FF      1001.1  5.6   0.0        0           0
   capture  FF      1001.1  5.6   0.0        0           0
   Boundary ports: 56352 lines (port, placement, mode, corner, check) in boundary.csv, 0 with negative
   flat slack, 14947 over the top's share, 3 over the partition's share, 264 constant, 0 unmatched.
   FLAT TIMING PASS

The worst rows by port group at FF in the functional mode, partition 3 (hold, ps):

.. code-block:: text

   group                       dir  budget  setup   hold  top hold  partition hold  budget held
   req_valid req_data*         in   500/0   687.9   16.4  -31.4     9.0             no: top hold
   ll_crd_req ll_crd_rwd       in   550/0   511.3   61.4  22.8      31.3            yes
   ll_rsp_valid ll_rsp_data*   in   600/0   451.3   29.8  -13.0     32.3            no: top hold
   ring_in_valid ring_in_data* in   3000/0  4625.9  70.9  23.7      43.4            yes

Hold at the request inputs now passes with the top's hold buffers where the partition's view asks for
them, though the split still puts the top's part under its share of the budget; the shares are
reported, and only a negative flat slack fails the run. At SS in the test modes, hold at partition
0's ``ring_rst_n`` (-2.8 ps on S46) is no longer timed, as the partition's test SDC drops it.

Scan shift on S49
-----------------

``scripts/scan_shift.sh kamenz_sched`` on S49's and P11's final netlists (commit 875bca3) flushed all ten chains
(``scan_shift: PASS kamenz_sched``, 251 s in all, 13 s of simulation).

Sign-off of S49
---------------

``signoff run signoff/kamenz_sched.toml -j 10 --record --out /var/cache/kamenz-exp/signoff_s49``, from a
worktree of commit 875bca3 whose build folder links S49, P11's layout with P11c's views, and P11's
sign-off report (signoff_p11) as ``build/signoff/kamenz_port``, took 2 h 0 min beside other runs:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 1405 s
   PASS  crossings    10 of 10 items passed, 1643 s
   PASS  drc          3 of 3 items passed, 2088 s
   PASS  electrical   19 of 19 items passed, 2736 s
   PASS  slack        54 of 54 items passed, 2738 s
   PASS  ir           2 of 2 items passed, 2886 s
   PASS  clocks       24 of 24 items passed, 6473 s
   PASS  routing      6 of 6 items passed, 6960 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   OPEN  mutants      0 of 1 items passed, 79 s
   SIGNOFF OPEN kamenz_sched (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +8.1 ps at SS, and hold +23.8, +14.7 and +5.6 ps at SS, TT and FF in the functional mode
(+19.5 ps at SS in shift and capture), on P11c's views. Clock-pin slew is 44.2 ps at TT, IR drop
1.83% (12.8 mV), and the router and DRC report no violation. ``mutants`` stops as in so_mutants8 to
so_mutants12, at ``mutated.v:49183``, and stays open on its tool row. Power reads 213.5 mW, of which
192.5 mW is in macros: with P11's report in the build folder, each partition copy now counts with its
own run's power, where S46's run (88.7 mW) had none. The run wrote its 17 figures to
``runs/signoff.csv``.

``scripts/check_targets.py --level kamenz_sched`` on S49, from the same worktree at commit aa09fdc
(build folder as above, the sign-off report linked as ``build/signoff/kamenz_sched``), passed 7 of 7
targets:

.. code-block:: text

   check_targets: [channels] channel between u_port0 and u_port1: 9.02 um, limit 12 um
   check_targets: [channels] gap between u_port1 and u_port2: 52.22 um, cells cover 1502 of 6767 um2
   check_targets: [channels] channel between u_port1 and u_port2: widest empty stretch 7.68 um over y = 40.00 to 52.11 um, limit 12 um
   check_targets: [channels] channel between u_port2 and u_port3: 9.02 um, limit 12 um
   check_targets: [ir_share] partition plus top 2.530%, limit 3% per rail (the worst rail of each level)
   check_targets: kamenz_sched: PASS, 7 of 7 checks passed

The keep-out checks on the layout and on the GDS, the SLVT share, the clock tree and the clock slew
(31.9 ps at a register clock pin at FF) pass too. The channel above the keep-out, which S28 left
52.2 um wide and empty, is now no wider than 7.68 um anywhere: the top's placement at a target density
of 0.40 (from S37 on) spreads the band's logic into the gap. The ``channels`` row of
``signoff/pending`` is therefore removed.
