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

The block has ten scan chains on ``scan_in[9:0]`` and ``scan_out[9:0]``, and no chain mixes the two clocks. The top's own chains are chain 0 on ``clk`` and chain 1 on ``ring_clk``, and chains 2 + 2p and 3 + 2p are those of partition p, on ``clk`` and ``ring_clk``. Drive ``scan_en`` high and ``test_mode`` high for shift, and ``scan_en`` low with ``test_mode`` high for capture. Shift runs at 100 MHz on both clocks. In test mode the reset synchronizers are bypassed, so the reset pins act directly, and every clock gate is open while ``scan_en`` is high. Note that a chain can invert the data that it shifts, because the scan flop has only an inverted output. Chain lengths will be given with the scan netlist.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, on its M8 and M9 mesh. The mesh takes supply points at a bump pitch of 50 um per rail, and you must connect every one of them. The static IR drop limit of 3% per rail is counted inside the block from those points, so the chip's drop above them is outside it. The block routes nothing in the keep-out on any layer, so the thermal sensor and process monitor that you place there must be wired from the south.

Estimates and open items
------------------------

- The outline is 428.814 x 305.100 um. RTL freeze fixed it at 428.814 x 285.930 um, and the north strip was raised by 20 um when the top's trial global route overflowed there.
- Timing, power and IR drop through the SRAMs rest on typical-only views and are estimates.
- The macro powers (6 mW per bank and 2 mW per queue SRAM) are taken as given, and the logic's power is not yet measured.
- The routed hand-off views and the pin orders come from the back-end flow, and the flat timing script has run only on the placed databases so far.
- The block is not signed off.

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

``sh tests/cases/flat_cases.sh`` runs the bad inputs on the development export at ``shift`` and SS. The clean run must pass, and a 400 ps core clock (``tests/cases/flat_tight_clock.sdc``), a partition netlist with ``ll_crd_rwd`` renamed (``tests/cases/flat_port_renamed.sed``) or with its module renamed (``tests/cases/flat_module_renamed.sed``), a budget on a port that the partition lacks (``tests/cases/flat_budget_unmatched.sdc``), a missing SPEF and an estimated SPEF in a final run must each fail for their own reason.

The run does not look for unclocked registers or unconstrained endpoints, which the sign-off run of each level covers.

So far only development runs have been made, on the placed databases of both levels, with no clock tree and no routing. One ``func`` SS session has also been run with propagated clocks on the same export, to exercise that path of the script, and took 11 minutes. Its slacks mean nothing, because every clock net there is unbuffered. The final run waits for the routed databases and their extraction.
