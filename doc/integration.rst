Integration
===========

kamenz-sched is delivered as one hard macro, ``kamenz_sched``, which contains four placements of the partition ``kamenz_port``, eight completion banks and sixteen queue SRAMs. You place it in one I/O quadrant with the home agent to the north, the link layers of root ports 0 to 3 to the south from west to east, and the register ring entering on the west and leaving on the east. The ports and the rules at each of them are given in Interface, and the floorplan, clocking and power plan in Specification.

The figures below come from the routed top of run S28 and the partition's run P8 unless a section names a later run. On the RTL of commit 7a34365, the last layout that sign-off has judged is the top S53 on the partition P13 and the current power grid. P13 signs off (signoff_p13), and so does P14 (signoff_p14), P13 with its SRAM strap vias re-formed, on which no top has been signed off yet. S53's sign-off (so_s53 on commit 1a41b2a) passes IR drop, routing, LVS and levels and fails slack, electrical, clocks and DRC, and flat timing of S53 and P13 fails hold at FF. The outline and pins of this guide are read from S51, whose outline S53 keeps. Every item that is still open is listed under "Open items" at the end of this guide. Figures that rest on the SRAMs' typical-only views are estimates.

Outline and placement
---------------------

The macro is placed in R0. Its origin is the lower left corner of the outline, and every coordinate in this guide is in um from that corner.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value
   * - Outline
     - 428.760 x 305.100 um (130,815 um\ :sup:`2`), 1.41:1
   * - Core
     - 1.08 um inside the outline on every side
   * - Partitions ``u_port0`` to ``u_port3``
     - 77.328 x 129.600 um each, in R0, origins at x = 24.528, 110.928, 240.528 and 326.928 um, y = 5.424 um
   * - Completion banks
     - one row from y = 165.0 to 249.0 um
   * - Signal routing
     - M2 to M7 at the top, M1 to M6 inside the partitions
   * - Supply routing
     - M8 and M9 carry only the mesh

Keep-out
--------

A 40 x 40 um area on the south edge, from x = 194.380 to 234.380 um and y = 0 to 40 um, holds the quadrant's thermal sensor and process monitor. The block places no cell there and draws no shape on any layer from M1 to M9. The floorplan puts a placement blockage and a routing obstruction on every layer over the area, and the M9 supply stripes above it start at y = 41.0 um. The layout and GDS of S53 hold no object or shape inside (``check_targets.py``, ``keepout_layout`` and ``keepout_gds``). You must wire the sensor and monitor from the south, since the block surrounds the keep-out on its other three sides. The south pins of the block stay under their own partitions, so the nearest pins are 27 um from the keep-out.

Pins
----

Every signal pin is placed on the outline, on M5 on the north and south edges and on M4 on the west and east edges.

.. list-table::
   :header-rows: 1
   :widths: 10 30 10 15 35

   * - Edge
     - Pins
     - Layer
     - Count
     - Extent
   * - North
     - ``ha_req0_*``, ``ha_req1_*``, ``ha_cpl_*``, ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
     - M5
     - 732
     - x = 54.6 to 426.7 um. ``ha_cpl_data[255:0]`` spread in bit order over x = 54.6 to 160.9 um and ``ha_cpl_data[511:256]`` over x = 267.9 to 374.2 um, under their banks. ``clk`` at x = 214.407 um
   * - South
     - ``llP_*`` of ports 0 to 3, 338 pins each
     - M5
     - 1,352
     - port 0 at x = 45.7 to 78.2 um, port 1 at 132.1 to 164.6 um, port 2 at 261.7 to 294.2 um, port 3 at 348.1 to 380.6 um
   * - West
     - ``ring_in_*``, ``ring_clk``, ``ring_rst_n``, ``scan_in[9:0]``, ``scan_out[9:0]``
     - M4
     - 69
     - y = 134.2 to 303.0 um. ``ring_in_*`` at 150.3 to 154.9 um, ``ring_clk`` at 149.388 um
   * - East
     - ``ring_out_*``
     - M4
     - 47
     - y = 109.1 to 113.5 um

``make handoff`` writes one pin order file for each edge of the top, ``build/handoff/pins/kamenz_sched_north.csv``, ``_south.csv``, ``_west.csv`` and ``_east.csv``, and one file with every edge of the partition's abstract, ``build/handoff/pins/kamenz_port.csv``. The pins run from west to east along the north and south edges and from south to north along the west and east edges.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Column
     - Content
   * - ``pin``
     - Port name with its bit, such as ``ll2_rsp_data[17]``
   * - ``edge``
     - ``north``, ``south``, ``west`` or ``east``
   * - ``layer``
     - Pin layer
   * - ``x_um``, ``y_um``
     - Centre of the pin shape from the origin
   * - ``width_um``
     - Width of the pin shape along the edge
   * - ``neighbour``
     - Top level only: ``home agent``, ``link layer of port P``, ``ring west``, ``ring east``, or ``test/clock/reset`` for the clocks, resets and scan pins

The partition's abstract has 354 pins on its north edge and 338 on its south edge, on M5, and the 47 ring pins on each of its west and east edges, on M4. The pin orders were not built when this guide was written, and the extents in the table above are read from the pin placement of S28.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V nominal. The grid is built by ``flow/kamenz_sched/pdn.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 12 16 18 54

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - 0.018
     - 0.54
     - Rails on the standard-cell rows
   * - M5
     - 0.12
     - 5.4
     - Straps for the top's cells, and to the banks' M4 supply bars
   * - M6
     - 0.288
     - 5.4
     - Straps for the top's cells
   * - M7
     - 0.544
     - 10.8, and 5.4 over each partition
     - Straps for the top's cells, and over every partition, meeting its M6 supply pins at the same place in all four placements
   * - M8
     - 1.6
     - 7.2
     - Mesh
   * - M9
     - 1.6
     - 7.2
     - Mesh, and the supply pins

The grid in this table is the one that the flow builds now, and S53's. The routed top S51 was built on the grid before it, whose M7 straps stood 10.8 um apart over the partitions too and whose M8 and M9 stripes stood 21.6 um apart (20 stripes of each net). On the current grid the supply pins are the vertical M9 stripes, 59 for each net, which run from y = 1.07 um to the north edge. The ``VDD`` stripes are centred at x = 8.68 + 7.2 k um and the ``VSS`` stripes at x = 5.08 + 7.2 k um (k = 0 to 58), and the stripes over the keep-out start at y = 40.3 to 41.0 um. The plan takes supply points at a bump pitch of 50 um per rail. You must connect every M9 stripe, with supply points no farther apart than that along each rail.

The static IR drop limit of 3% per rail is divided between the two levels, since their drops add. The chip's drop above the M9 pins is outside it.

.. list-table::
   :header-rows: 1
   :widths: 20 16 20 44

   * - Level
     - Share
     - Measured
     - Run
   * - Partition
     - 0.8%
     - 0.26% on ``VDD`` (1.82 mV), 0.24% on ``VSS`` (1.69 mV)
     - P14 sign-off (signoff_p14; P13 read the same), fed at the 360 crossings of each rail's M6 pins with the top's M7 straps
   * - Top
     - 2.2%
     - 0.975% on ``VDD``, 0.961% on ``VSS``, worst at bank 1 (S51 on the old grid: 3.57% and 4.11%)
     - S53 sign-off (so_s53), fed at 76 ``VDD`` and 65 ``VSS`` points on the M9 stripes, at most 50 um apart
   * - Both
     - 3%
     - 1.24% (0.26% and 0.98%)
     - ``check_targets.py --only ir_share`` on so_s53

The partition's run is fed where the top's M7 straps cross its M6 pins, so the drop along M6 to the nearest strap is counted. The partition's M6 pins run the full width of its outline, so the straps at its edges meet them, and each queue SRAM's M4 supply bars are strapped on M5 at 1.08 um. The top's sign-off run is fed at points on its M9 stripes no more than 50 um apart on each rail. On the old grid, with its M8 and M9 stripes 21.6 um apart, S51 exceeded its share (runs/ "Power grid for the shared IR limit"). The currents come from the workload run of the top-level testbench at TT, with each completion bank at 6 mW and each queue SRAM at 2 mW. The sign-off power check of S53 reads 213.9 mW in all at TT, an estimate.

Clocks
------

``clk`` enters at the middle of the north edge and ``ring_clk`` on the west edge. The two are asynchronous, and every crossing between them inside the block passes a two-flop synchronizer. In the test modes both run at 10 ns.

Every port budget of the block counts from the mean clock arrival at the block's registers, not from the clock pin. Your neighbours' registers on these paths must therefore be clocked at that mean, so the chip's tree must reach them later than the block's clock pin by the insertion delay in the table. On S28 the sign-off run reads these means, counted from the clock pin behind the SDC's ``BUFx2_ASAP7_75t_R`` driver:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Clock
     - SS
     - TT
     - FF
     - Spread at SS
   * - ``clk``
     - 636.0 ps
     - 486.4 ps
     - 401.1 ps
     - 615.7 to 806.8 ps (latest arrival) over all 12,322 sinks
   * - ``ring_clk``
     - 480.6 ps
     - 367.9 ps
     - 303.0 ps
     - 49 port registers within 39.8 ps of the mean

These figures are S28's. On S28 the ``clk`` registers at the ports stray from the mean by up to 80.5 ps at SS (``ha_cpl_data[130]``), against the specification's limit of 58.8 ps (5% of the period). On S46 and S49 the top's ECO delays the earliest port registers' clocks, and they lie from -36.4 to +20.0 ps (S46) and from -38.9 to +17.3 ps (S49) of the mean at SS on the flow's extraction, which the sign-off runs of both judge within the limit.

Port budgets at the top
-----------------------

The top's budgets are the specification's, counted from the mean arrival above. The minimum external delay is 0 at every port.

.. list-table::
   :header-rows: 1
   :widths: 40 10 15 35

   * - Ports
     - Dir
     - Clock
     - Budget outside the block
   * - ``ha_req0_*`` and ``ha_req1_*`` inputs, ``ha_cpl_ready``
     - in
     - ``clk``
     - 620 ps
   * - ``ha_req0_ready``, ``ha_req1_ready``, ``ha_cpl_valid``, ``ha_cpl_data``
     - out
     - ``clk``
     - 600 ps
   * - ``llP_req_valid``, ``llP_req_data``
     - out
     - ``clk``
     - 470 ps
   * - ``llP_crd_req``, ``llP_crd_rwd``
     - in
     - ``clk``
     - 410 ps
   * - ``llP_rsp_valid``, ``llP_rsp_data``
     - in
     - ``clk``
     - 450 ps
   * - ``ring_in_*``
     - in
     - ``ring_clk``
     - 2,000 ps
   * - ``ring_out_*``
     - out
     - ``ring_clk``
     - 2,000 ps
   * - ``scan_in`` and ``scan_out``, even chains
     - in, out
     - ``clk``
     - 353 ps (30%)
   * - ``scan_in`` and ``scan_out``, odd chains
     - in, out
     - ``ring_clk``
     - 1,500 ps (30%)
   * - ``scan_en``, ``test_mode``
     - in
     - ``clk``
     - 353 ps, held at 0 in functional mode
   * - ``rst_n``, ``ring_rst_n``
     - in
     - asynchronous
     - none, bounded to 1,176 ps inside the block
   * - every port in shift and capture
     - in, out
     - both
     - 3,000 ps (30% of 10 ns)

Each port is driven or loaded as a ``BUFx2_ASAP7_75t_R`` with 5 fF in the block's timing. ``llP_req_data[55]`` is constant 0 at ``WAYS`` = 4. The budgets of the partition's own ports are given in Budgets.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each level and domain synchronizes its reset in two flip-flops, which assert and release on their own clock, and every other flip-flop is reset synchronously. Each partition takes both raw resets at its pins and has its own synchronizers. You can therefore assert and release either reset at any time against the clocks. Each level bounds the path from its reset pin to its synchronizers to one core period, and the flat run of S28 meets that bound from the top's pins with 489.9 ps or more to spare.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 16 ``clk`` cycles, and at least 3 ``clk`` cycles plus 3 ``ring_clk`` cycles
     - Clears the queues, head buffers, filters, credit pools, outstanding counts, the completion buffer's tag state, the core copies of the configuration and the sticky error bits
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - Clears the ring messages in flight, the committed flags and the ring side of any commit. The core keeps running

At power-up, assert both resets together for at least their minimum lengths with both clocks running. After both, no node holds a committed configuration, so the request lanes stay closed (``ha_req0_ready`` and ``ha_req1_ready`` low) until software has written and committed every node over the ring. The first ring message served after ``ring_rst_n`` rises is the one present at the third rising edge of ``ring_clk`` after the rise.

You must assert ``rst_n`` together with the resets of the four link layers and of the home agent's request state, because credits and responses that arrive while the core is in reset are dropped. After a core reset alone, each node whose committed flag is set reloads its last committed values by itself, and the lanes open once node 0's map is loaded and every partition reports its credits loaded. ``ring_rst_n`` can be asserted alone at any time.

Test
----

The block has full scan with ten chains, and no chain mixes the two clocks. Shift runs at 100 MHz on both clocks.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 1.176 ns, ``ring_clk`` 5.0 ns
   * - ``shift``
     - 1
     - 1
     - both 10 ns
   * - ``capture``
     - 0
     - 1
     - both 10 ns

.. list-table::
   :header-rows: 1
   :widths: 20 30 20 30

   * - Chain
     - Flops
     - Clock
     - Length on S28 and P8
   * - 0
     - top level
     - ``clk``
     - 12,308
   * - 1
     - top level
     - ``ring_clk``
     - 1,042
   * - 2 + 2P
     - partition P
     - ``clk``
     - 4,606
   * - 3 + 2P
     - partition P
     - ``ring_clk``
     - 132

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``, both on the west edge. In test mode the reset synchronizers are bypassed, so the reset pins act directly on every flop, and every clock gate is open while ``scan_en`` is high. The synchronizer flops are on no chain. The scan flop ``SDFHx1`` has only an inverted output, so a chain can invert the data that it shifts, and you should take the inversion of each chain from the scan netlist. ``scripts/scan_shift.sh`` flushed all ten chains of the final netlists of S28 and P8 (32,302 flops).

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 25 15 30 30

   * - Macro
     - Count
     - Use
     - Power taken
   * - ``fakeram7_256x256``
     - 8
     - Completion banks, at the top
     - 6 mW each
   * - ``fakeregfile_128x64``
     - 16
     - Queue SRAMs, four in each partition
     - 2 mW each

Both macros have only a typical Liberty view, which every corner reads. The SDC of each level derates their cell delays by a further 10% (0.90 early, 1.10 late) on top of the 5% OCV derate. ``write_timing_model`` leaves derates out of the partition's Liberty view, so its arcs through the queue SRAMs carry their typical delays. Every timing, power and IR figure through them is an estimate until views at SS and FF exist.

Hand-off views
--------------

``make handoff`` builds both levels to their final layouts and views, and then assembles the hand-off into ``build/handoff/``. It refuses to assemble views that do not come from the final layouts.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Content
   * - ``kamenz_sched.gds``
     - The assembled top level with the partition and the macros merged in
   * - ``kamenz_sched.lef``, ``kamenz_port.lef``
     - Abstracts of the top level, with its pins, blockages and the keep-out, and of the partition
   * - ``kamenz_sched_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing models of the top level by corner
   * - ``kamenz_port_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing models of the partition by corner
   * - ``kamenz_sched.v``, ``kamenz_port.v``
     - Verilog netlists of the top, with the partition as a module, and of the partition
   * - ``kamenz_sched_SS.spef`` and ``kamenz_port_SS.spef``, with ``_TT`` and ``_FF``
     - Extracted parasitics of each level by corner. The flow extracts once with the kit's single rule set, so the three files of a level are the same
   * - ``kamenz_sched_func.sdc`` and ``kamenz_port_func.sdc``, with ``_shift`` and ``_capture``
     - Constraints of each level and mode, resolved on the final layout
   * - ``pins/``
     - The pin order files described under "Pins"
   * - ``MANIFEST.txt``
     - Every file of the hand-off with its size, MD5 sum, source stage and the script that wrote it

The top's views come from S28 until a later layout replaces it, so they carry its open items.

Each Liberty view is written by ``write_timing_model`` in a session with one corner loaded, from an SDC whose driving cell leaves the clock ports undriven. That model leaves out at least the first stage behind each input from the input's setup and hold constraint: P11's FF view asked 107.4 ps of hold at ``req_data[16]`` where the partition's own paths ask 138.0 ps. The view stage therefore times every input of the level on its own layout, rise and fall, and writes into the view the larger of the model's constraint and the one that the level's paths ask of the pin (``flow/view_checks.tcl`` and ``flow/view_checks.py``). The partition's clock pins are driven there with the slew that the top's tree gives them (62.5, 42.3 and 31.8 ps on ``clk`` at SS, TT and FF), and the top's are left undriven, so a chip whose clock edge at ``clk`` and ``ring_clk`` is slower than ideal should add its own margin at the top's inputs.

Neighbour rules
---------------

The block relies on its neighbours to keep the rules stated in Interface. You should check your home agent against the sections "Home-agent request lanes" and "Completion channel", and your link layers against "Link-layer requests" and "Link-layer responses". In short:

- The home agent must not reuse a tag before its completion has been taken, should not send a write behind an older read of its line, must answer within its response timer, and must take every completion that ``ha_cpl_valid`` presents.
- A link layer cannot stall the block. It must return responses no closer than the stated rate, keep the two beats of a read together on its port, and accept one request for each credit it has returned.

The block reports a broken link-layer rule in sticky STATUS bits (credit over-return, completion with nothing outstanding, staging overflow), which you can read over the ring. It does not check the home agent's rules.

Flat timing
-----------

The flat run times the top netlist with the partition netlist linked into each of its four placements, ``u_port0`` to ``u_port3``. It reads the top's extracted parasitics once and the partition's once for each copy (``read_spef -path``), the Liberty of every cell and macro at the corner, and the constraints of every mode in the top's sign-off configuration, with ``hold_test_pins`` set for ``func`` as there. Each mode and corner runs in an OpenSTA session of its own with propagated clocks, at SS, TT and FF. The partition's Liberty view is not read. The 10% derate that the partition's SDC puts on the queue SRAMs is applied too, because the top's SDC names only the banks. The sequential cells are read from a copy in the session folder in which the clock gate's arc from ``CLK`` has no condition. OpenSTA otherwise passes no rising edge through a gate that case analysis holds open, which is every gate in ``shift``, and leaves the registers behind it untimed.

You run it from the repository root once both levels have been through sign-off:

.. code-block:: sh

   python3 scripts/flat_timing.py

Each level's netlist and parasitics are taken from one place, so a sign-off netlist is never paired with parasitics from the flow.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Input
     - Default
     - Option
   * - Top netlist
     - ``build/signoff/kamenz_sched/layout/final.v``, else ``build/kamenz_sched/final.v``
     - ``--top-netlist``
   * - Top parasitics
     - ``parasitics/CORNER.spef`` in the same sign-off folder, else ``build/kamenz_sched/CORNER.spef``
     - ``--top-spef`` (``CORNER`` is replaced)
   * - Partition netlist and parasitics
     - the same files under ``kamenz_port``
     - ``--port-netlist``, ``--port-spef``
   * - Modes, corners
     - every ``[[mode]]`` of the top's configuration, SS TT FF
     - ``--modes``, ``--corners``
   * - SDC of a mode
     - the mode's files in the top's configuration
     - ``--sdc MODE=FILE``
   * - Budgets of a mode
     - the partition's SDC of the mode in its configuration
     - ``--port-sdc MODE=FILE``
   * - Sessions at a time
     - 2, one thread each, and 1,800 s for each session
     - ``--jobs``, ``--timeout``
   * - Loaded nets without parasitics allowed in a session
     - 10
     - ``--unannotated-limit``

With ``--development`` the run writes a netlist and a placement estimate of the parasitics from ``build/LEVEL/placed.odb`` into ``build/flat/LEVEL/`` and times them with ideal clocks, because the placed databases have no clock tree. A run without that option refuses a SPEF written by ``estimate_parasitics``. The development run of all nine sessions takes about 11 minutes with two sessions at a time, and a session about 2 minutes.

Reading the report
~~~~~~~~~~~~~~~~~~

The report is ``build/flat/report.txt``. It first gives the worst setup and hold slack, the setup TNS and the failing endpoints of every mode and corner. It then gives one line for each mode, corner, copy and budget group. A budget group is the port list of one ``set_input_delay`` or ``set_output_delay`` in the partition's SDC of that mode, and its budget is shown as the maximum and minimum delay in ps.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Column
     - Meaning
   * - setup, hold
     - Worst flat slack through any pin of the group, on paths launched by the budget's clock
   * - top, partition
     - What the top and the partition each left of their share of the budget
   * - budget held
     - ``yes``, or ``no`` with the parts that overran. ``bound only`` marks the reset pins, which have a ``set_max_delay`` bound rather than a budget, and ``no path`` a group that case analysis leaves untimed (``scan_en`` and ``test_mode`` in ``func``)

The parts are found at the partition's own cell at the pin, which is the first cell inside for an input and the driver inside for an output, so the wire across the edge counts to the top. The budget is counted from the copy's mean clock arrival at its registers, which is zero with ideal clocks. At an input, the top's part is the budget less the arrival at that cell, and the partition's part is the rest of the flat slack. At an output, the partition's part is the period less the budget, the setup uncertainty and the arrival at its driver, and the top's part is the rest. Hold is the mirror image, with the hold uncertainty. The two parts of one pin add up to its flat slack. Each figure on a line is the worst over the group's pins, so the line's parts need not add up to its slack.

Note that the partition's own run adds the delay of its driving cell (``BUFx2_ASAP7_75t_R``) after the input budget, and the flat split does not. A partition hold part some tens of ps below zero at an input therefore shows how much the partition relies on that delay. Ports that pass straight to a top pin (the scan ports in ``func``, and every port in the test modes) carry the top's external budget unchanged, so their top part is negative by the top's own buffers and wire.

Each session folder ``build/flat/MODE_CORNER/`` holds the worst setup and hold paths (``setup_paths.txt``, ``hold_paths.txt``), the path behind each negative slack or part of a boundary group, up to 20 in a session (``boundary_paths.txt``), the group figures (``boundary.tsv``), the loaded nets without parasitics and the session log.

The run exits with 1 in any of these cases, and a budget overrun alone does not fail it:

- negative setup or hold slack in any mode and corner;
- a missing netlist or SPEF, or an estimated SPEF in a run without ``--development``;
- a warning while linking (a missing module or port), or a leaf instance without a Liberty cell;
- a warning while reading the parasitics, or more loaded nets without parasitics than allowed;
- a warning or error while reading a mode's SDC, a mode that is missing from either sign-off configuration, or a partition SDC that sets no port delay or names a port that the partition lacks;
- a session that fails, times out or leaves a summary that cannot be read.

``sh tests/cases/flat_cases.sh`` runs the bad inputs on the development export at ``shift`` and SS. The clean run must pass, and a 400 ps core clock (``tests/cases/flat_tight_clock.sdc``), a partition netlist with ``ll_crd_rwd`` renamed (``tests/cases/flat_port_renamed.sed``) or with its module renamed (``tests/cases/flat_module_renamed.sed``), a budget on a port that the partition lacks (``tests/cases/flat_budget_unmatched.sdc``), a partition false path to a pin that the partition lacks (``tests/cases/flat_false_path_unmatched.sdc``), a missing SPEF and an estimated SPEF in a final run must each fail for their own reason.

The run applies the partition's false paths that end at its own pins to every copy, since the top's SDC names only the top's cells: in ``shift`` and ``capture`` these drop hold at the first stage of the partition's reset synchronizers, which the test bypass takes out of every path to a register.

The run does not look for unclocked registers or unconstrained endpoints, which the sign-off run of each level covers.

The final run has been made on S28 and P8 (the netlists and parasitics of their sign-off runs), with ``--top-netlist``, ``--top-spef`` and ``--out build/flat_s28``. It fails with the top's own worst slacks (setup -431.5 ps and hold -158.2 ps at SS), and 198 of its 324 boundary rows miss their budget, 151 of them on the top's setup part. Budgets explains which of those misses come from the budgets themselves.

The latest run on a signed-off layout is ``scripts/flat_timing.py`` on S53 and P13 (commit 1a41b2a). It fails: setup passes (+3.4 ps at SS in ``func``), and hold misses by 10.3 ps at FF in every mode at 137 endpoints, the top's staging registers behind the partitions' ``cpl_data`` outputs, which the top, timed on the partition's views, reads about 34 ps better. 165 of the 56,352 boundary port lines have a negative flat slack, 17,958 use more than the top's share of their budget and none more than the partition's; the shares do not fail the run.

Open items
----------

Each item named in code is a row of ``signoff/pending``, a check that misses; the others are not sign-off rows. They stay open until a run of the top gives SIGNOFF PASS.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Figure
   * - Top DRC (``kamenz_sched:drc``)
     - S53's GDS breaks rule M4.W.3 at 488 edges in the 267 of 1,333 windows that so_s53 sampled, all inside the partitions, at the M4 pads (0.216 by 0.096 um) of the vias that join each queue SRAM grid's M5 straps to the SRAM's M4 supply bars. P14's ECO stage re-forms these vias with one row of cuts and pads 0.216 by 0.072 um, and P14 signs off (signoff_p14); no top on P14 has been signed off.
   * - Top slack (``kamenz_sched:slack``)
     - S53 misses hold at FF by 7.7 ps at bank 3's ``addr_in[1]``, 2 of 31,087 endpoints (so_s53); setup passes at +7.7 ps at SS.
   * - Top clock slew (``kamenz_sched:electrical``)
     - 6 to 7 leaf clock buffer inputs of the band's east tap exceed the 320 ps slew limit, up to 338.1 ps at FF (so_s53).
   * - Top port skew (``kamenz_sched:clocks``)
     - One of S53's 646 port registers at ``clk``, ``g_steer[2].u_fifo.entries[2][50]_reg``, which ``scan_in[0]`` reaches, is clocked 133.9 ps after the mean at SS, against 58.8 ps (so_s53).
   * - Flat timing
     - S53 and P13 miss hold by 10.3 ps at FF at 137 endpoints behind the partitions' ``cpl_data`` (Flat timing above); 17,958 boundary port lines use more than the top's share of their budget.
   * - Partition views and hold
     - The partition's views give each arc one table, from its latest path, so the top reads hold through the partitions' outputs better than flat timing does; the top's ECO times the partitions' arcs early at 0.85 of their views to make up for it.
   * - Channels
     - Above the keep-out, between partitions 1 and 2, S53 leaves an empty stretch 20.83 um wide over y = 40.00 to 52.11 um, against 12 um for a plain channel.
   * - Staging depth (``staging_depth``)
     - The depth of four beats rests on the testbench (``workload`` gives 996 to 1,000 lines per 1,000 cycles at seeds 0 to 30 in the CI run on commit 64c39f9), its staging floods and a bounded model check of 16 cycles from reset. A PDR proof gave no verdict in 30 minutes, nor in 3 hours, and k-induction with invariants passes its base case but not its induction step.
   * - View input checks
     - The partition views' input checks assume the clock pin slews of S46's tree (``flow/view_checks.tcl``), and S53's tree has not been measured for them.
   * - Typical-only SRAM views
     - Both macros have only a typical view, so every timing, power and IR figure through them is an estimate.
   * - Hand-off views and release
     - The views, LEF and GDS in this guide's tables come from S28 and P8. No hand-off (``make handoff``) and no release run (``make signoff`` from an empty build folder) has been made on the mended RTL.

Budgets lists the partition budgets that the routed top of S28 does not meet.
