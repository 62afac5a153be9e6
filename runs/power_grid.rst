Power grid for the shared IR limit (P13)
========================================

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
