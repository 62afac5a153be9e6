Partition sign-off on the routed layout
=======================================

``signoff run signoff/kamenz_port.toml --record`` ran on the layout of run P6, from a clean checkout of commit fb3d5de with the build folder linked in. It took 19 minutes on eight cores. Of the checks that apply, 25 passed and one failed:

.. code-block:: text

   FAIL  slack        53 of 54 items passed, 275 s
           fail setup/func/SS: -0.00073 ns (at least 0), g_way[3].u_way.u_sram.u_macro/rdata_out[39] to g_way[3].u_way.read_ready_reg/D; 2 of 10082 endpoints miss, by 0.001307 ns in all
   SIGNOFF FAIL kamenz_port (not signed off): 25 passed; failed: slack

The miss is listed in ``signoff/pending``, so the next run reads OPEN. It rests on the queue SRAM's typical-only view and is an estimate.

An earlier run on commit a65d0b7 had also failed three checks, which that commit's successor fixed. The structure check found ``ll_req_data[55]`` constant (way bit 2 at ``WAYS`` = 4) and the scan outputs no longer constant. The crossing entries for the commit handshake named their flops without the ``_reg`` suffix and matched nothing. In shift and capture, the reset pins' hold into the reset synchronizers' first stage missed by 52 ps at SS, on flops that the bypass leaves unread in test mode.

=========================  ================
Figure                     Value
=========================  ================
Setup slack, func SS       -0.73 ps
Hold slack, worst (FF)     +3.8 ps
Clock latency, clk (SS)    334 ps
Clock skew                 52 ps
Port skew                  25 ps
Clock-pin slew (TT)        46.3 ps
Power (TT, workload)       31.4 mW, 26.8 mW of it in the queue SRAMs
Static IR drop             0.70% (4.9 mV)
DRC                        0 judged markers
Wire length                235,101 um
=========================  ================

The IR drop is fed at the partition's M6 pins, within the partition's share of 0.8%. The DRC deck ran on 36 of the die's 104 windows, as the command chooses, and 13,428 markers in 15 rules that stock blocks break too were not judged.

Sign-off after the timing ECO (P7)
----------------------------------

The ``eco`` stage (``make gds views LEVEL=kamenz_port``, which now runs it between detailed routing and finishing) extracted the routed layout of P6 and swapped the cells of every path under 2 ps of SS setup slack to a faster Vt, in three rounds:

.. code-block:: text

   eco_before: SS setup WNS -0.7 ps TNS -1.3 ps, hold WNS 21.5 ps TNS 0.0 ps
   eco: round 0, 10 cells swapped, SS setup -0.6 ps
   eco: round 1, 14 cells swapped, SS setup 0.7 ps
   eco: round 2, 13 cells swapped, SS setup 2.5 ps
   eco: FF setup WNS 152.7 ps TNS 0.0 ps, hold WNS 3.8 ps TNS 0.0 ps
   eco_apply: 37 cells swapped

A cell of another Vt has the same outline and pins, so the wires stay as they were. The final views came out byte for byte the same as those of P6, since no swapped cell lies on a boundary path, and the top's placement stages stayed up to date.

The first ECO run wrote its database after extraction, which drops the detailed router's patches. Sign-off then failed routing (6,239 ``Min_Area/M2`` markers among others) and lvs (``gds/wires``: 7 wires of the database missing from the GDS). The stage now applies its swap list to the routed database in a session of its own (``flow/eco_apply.tcl``).

``signoff run signoff/kamenz_port.toml --record`` on P7, from a clean checkout of commit 8bc9018 with the build folder linked in, took 19.5 minutes on six cores:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 448 s
   PASS  drc          3 of 3 items passed, 1063 s
   PASS  mutants      2 of 2 items passed, 1151 s
   SIGNOFF PASS kamenz_port: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

=========================  ================
Figure                     Value
=========================  ================
Setup slack, func SS       +2.5 ps
Hold slack, worst (FF)     +3.8 ps
Clock latency, clk (SS)    334 ps
Clock skew                 52 ps
Port skew                  25 ps
Clock-pin slew (TT)        46.3 ps
Power (TT, workload)       31.4 mW
Static IR drop             0.70% (4.9 mV)
=========================  ================

The lock check read N/A in that run, which found no locked limits beside its checkout; CI compares them on every landing (`lock` in its function steps). The slack figures rest on the queue SRAM's typical-only view and are estimates.

Rebuild from an empty build folder (P8)
---------------------------------------

P8 is ``make gds views LEVEL=kamenz_port`` with six threads from an empty build folder, on commit 4c03212, whose flow for the partition is the same as that of P7. Every stage gave the figures of P6 and P7 again: 9,462, 1,254, 988, 28, 2 and 2 router violations after the iterations and none at the end, the same 37 Vt swaps at the ECO, +2.5 ps of setup at SS and +3.8 ps of hold at FF after extraction, 37,472 cells, 5,007.9 um\ :sup:`2` and 64.4%. The stages took 13.4 minutes up to detailed routing, 1 h 52 min of detailed routing and 2.5 minutes for the ECO, fill and GDS. Detailed routing took half as long as in P6, which ran beside other jobs.

``signoff run signoff/kamenz_port.toml -j 6`` on P8 took 17.8 minutes:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 500 s
   PASS  ir           2 of 2 items passed, 799 s
   PASS  drc          3 of 3 items passed, 826 s
   PASS  mutants      2 of 2 items passed, 917 s
   PASS  clocks       24 of 24 items passed, 1068 s
   SIGNOFF PASS kamenz_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Setup and hold slack, clock latency (334 ps), skew (52 ps), port skew (25 ps), clock-pin slew (46.3 ps) and IR drop (0.70%) are those of P7. Power read 30.9 mW against 31.4 mW. The lock and record checks ran in this run and passed, and no figures were recorded.

The project's own checks ran on P8 as well. ``scripts/check_targets.py --level kamenz_port`` passed its four checks: utilization 54.44% at the floorplan (64.43% routed, not judged), SLVT 8.4% of 37,472 cells, a ``clk`` tree with 324.4 to 394.5 ps of insertion at SS on the extracted parasitics (70.1 ps from the earliest to the latest sink, macro pins included), and a worst register or macro clock-pin slew of 70.7 ps at SS, 49.7 ps at TT and 42.1 ps at FF. ``scripts/scan_shift.sh kamenz_port build/kamenz_port/final.v`` flushed both chains of the routed netlist with no error:

.. code-block:: text

   scan: chain 0 on clk, length 4606, inverts 0, 4606 bits compared
   scan: chain 1 on ring_clk, length 132, inverts 0, 132 bits compared
   SCAN PASS 2 chains flushed

Sign-off repeated on the current RTL (P8)
-----------------------------------------

The top's full run on S26 failed its levels check, because the partition's report predated the staging change of the top's RTL: the partition is tested where it stands, in the top's bench, so its run reads the top's files too. ``signoff run signoff/kamenz_port.toml -j 6`` ran again on the layout of P8, on commit 85b9be8 (with the staging change and the registered overflow bit of the top), and took 25.6 minutes beside the top's detailed routing:

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 616 s
   PASS  drc          3 of 3 items passed, 1332 s
   PASS  mutants      2 of 2 items passed, 1449 s
   PASS  clocks       24 of 24 items passed, 1535 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS kamenz_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Its figures are those of P8: setup +2.5 ps, hold +3.8 ps, 5,007.9 um\ :sup:`2`, 30.9 mW, and the bench's 999 lines per 1,000 cycles.
