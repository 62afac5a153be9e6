Integration
===========

kamenz-sched is delivered as one hard macro, ``kamenz_sched``, which contains four placements of the partition ``kamenz_port``, eight completion banks and sixteen queue SRAMs. You place it in one I/O quadrant with the home agent to the north, the link layers of root ports 0 to 3 to the south from west to east, and the register ring entering on the west and leaving on the east. The ports and the rules at each of them are given in Interface, and the floorplan, clocking and power plan in Specification.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - View
     - Content
     - Source
   * - GDS
     - The assembled top level with the partition and the macros merged in
     - final routed database of the top
   * - LEF
     - Abstract of the top level, with its pins, blockages and the 40 x 40 um keep-out
     - final routed database of the top
   * - Liberty
     - Timing model of the top level at the slow and the fast corner, one file per corner
     - signed-off timing of the top
   * - Netlist
     - Verilog netlist of the top with the partition as a module, and the partition's own netlist
     - final routed databases of both levels
   * - SPEF
     - Extracted parasitics of both levels for every corner
     - extraction of both levels
   * - SDC
     - Constraints of the top for the modes ``func``, ``shift`` and ``capture``
     - the constraints of the top level

``make`` is to build every view from a clean checkout into the build folder. The Makefile and its hand-off targets are not written yet, so no view exists so far. The Liberty view times the macros from their typical views with a 10% derate, so its arcs through the SRAMs are estimates.

Pin orders for the neighbours will be written from the placed top level, one file each for the home agent (north edge), the link layer of each port (south edge, under its partition) and the ring neighbours (west and east edges). They give every pin in order along its edge, with its layer and offset. They are planned and not built yet.

Neighbour rules
---------------

The block relies on its neighbours to keep the rules stated in Interface. You should check your home agent against the sections "Home-agent request lanes" and "Completion channel", and your link layers against "Link-layer requests" and "Link-layer responses". In short:

- The home agent must not reuse a tag before its completion has been taken, should not send a write behind an older read of its line, must answer within its response timer, and must take every completion that ``ha_cpl_valid`` presents.
- A link layer cannot stall the block. It must return responses no closer than the stated rate, keep the two beats of a read together on its port, and accept one request for each credit it has returned.

The block reports a broken link-layer rule in sticky STATUS bits (credit over-return, completion with nothing outstanding, staging overflow), which you can read over the ring. It does not check the home agent's rules.

Clocks and resets
-----------------

``clk`` enters at the middle of the north edge and ``ring_clk`` on the west edge. The two are asynchronous to each other, and the block synchronizes every crossing between them. The insertion delay of the ``clk`` tree will be given in the Liberty view.

``rst_n`` and ``ring_rst_n`` are asynchronous and active low, and each is synchronized inside the block. Their minimum lengths are given in Interface. You must assert ``rst_n`` together with the resets of the four link layers and of the home agent's request state. After it, the request lanes stay closed until the block has reloaded its last committed configuration, or until software has committed one. ``ring_rst_n`` can be asserted alone at any time and leaves the core running.

Scan
----

The block has ten scan chains on ``scan_in[9:0]`` and ``scan_out[9:0]``, and no chain mixes the two clocks. Drive ``scan_en`` high and ``test_mode`` high for shift, and ``scan_en`` low with ``test_mode`` high for capture. Shift runs at 100 MHz on both clocks. In test mode the reset synchronizers are bypassed, so the reset pins act directly, and every clock gate is open while ``scan_en`` is high. Note that a chain can invert the data that it shifts, because the scan flop has only an inverted output. Chain lengths will be given with the scan netlist.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, on its M8 and M9 mesh. The mesh takes supply points at a bump pitch of 50 um per rail, and you must connect every one of them. The static IR drop limit of 3% per rail is counted inside the block from those points, so the chip's drop above them is outside it. The block routes nothing in the keep-out on any layer, so the thermal sensor and process monitor that you place there must be wired from the south.

Estimates and open items
------------------------

- The outline of about 390 x 260 um is a first estimate and is fixed at RTL freeze.
- Timing, power and IR drop through the SRAMs rest on typical-only views and are estimates.
- The macro powers (6 mW per bank and 2 mW per queue SRAM) are taken as given, and the logic's power is not yet measured.
- The hand-off views, the pin orders and the flat timing across both levels are not built yet.
- The block is not signed off.
