Port budgets
============

The port partition ``kamenz_port`` is closed alone, so each of its ports carries a budget that holds in all four placements. A partition port meets a register on the other side of the boundary, and the clock period is split between the two sides of that path. The top's part is the external delay in the partition's SDC (``set_input_delay`` or ``set_output_delay``), and the partition keeps the rest. Both parts count from the mean clock arrival at the registers of their own level, as the top's own port budgets do, so the split holds only while the two means stay close (see "Clock arrival").

The figures stand in three places: the tables below, the partition's SDC of each mode, and its sign-off configuration as ``[[timing.port]]`` entries. ``python3 scripts/check_budgets.py`` fails unless all three agree for every port group, and it also fails on a port of the partition's RTL without a budget. The partition's limits file is not locked, so these budgets are the project's own.

Run P11 closes the partition against these figures: its sign-off on commit 4daa039 gives SIGNOFF PASS with +4.2 ps of setup slack at SS and +5.9 ps of hold slack at FF ("Partition rebuild with strong output drivers and the hold margin at the ports (P10, P11)" in the run records). P10, on the same figures, missed hold by 13.4 ps at FF at one endpoint, ``req_data[67]`` into a queue SRAM's address pin, which P11's global route mends. Run P8 closed the partition against the figures before the link-layer inputs and the output loads changed (credits 450 ps, responses 490 ps, every output into 5 fF). The slack figures rest on the queue SRAM's typical-only view and are estimates.

Budgets in functional mode
--------------------------

The core period is 1,176 ps and the ring period 5,000 ps. Every minimum external delay is 0, so the partition's hold checks assume that the top adds no delay and no clock offset at the boundary.

.. list-table:: Functional mode
   :header-rows: 1
   :widths: 28 8 5 9 10 9 10 11

   * - Ports
     - Modes
     - Dir
     - Clock
     - Top's part (ps)
     - Top's minimum (ps)
     - Partition's part (ps)
     - Sign-off entry
   * - ``req_valid`` ``req_data*``
     - func
     - in
     - ``clk``
     - 500
     - 0
     - 676
     - 0 to 0.5 ns
   * - ``req_ready``
     - func
     - out
     - ``clk``
     - 800
     - 0
     - 376
     - 0 to 0.8 ns
   * - ``queues_empty`` ``credits_loaded``
     - func
     - out
     - ``clk``
     - 800
     - 0
     - 376
     - 0 to 0.8 ns
   * - ``cpl_*``
     - func
     - out
     - ``clk``
     - 800
     - 0
     - 376
     - 0 to 0.8 ns
   * - ``ll_req_valid`` ``ll_req_data*``
     - func
     - out
     - ``clk``
     - 510
     - 0
     - 666
     - 0 to 0.51 ns
   * - ``ll_crd_req`` ``ll_crd_rwd``
     - func
     - in
     - ``clk``
     - 550
     - 0
     - 626
     - 0 to 0.55 ns
   * - ``ll_rsp_valid`` ``ll_rsp_data*``
     - func
     - in
     - ``clk``
     - 600
     - 0
     - 576
     - 0 to 0.6 ns
   * - ``ring_in_valid`` ``ring_in_data*``
     - func
     - in
     - ``ring_clk``
     - 3,000
     - 0
     - 2,000
     - 0 to 3 ns
   * - ``ring_out_valid`` ``ring_out_data*``
     - func
     - out
     - ``ring_clk``
     - 3,000
     - 0
     - 2,000
     - 0 to 3 ns
   * - ``port_id*``
     - func
     - in
     - ``ring_clk``
     - 3,000
     - 0
     - 2,000
     - 0 to 3 ns
   * - ``scan_in[0]``
     - func
     - in
     - ``clk``
     - 353
     - 0
     - 823
     - 0 to 30%
   * - ``scan_out[0]``
     - func
     - out
     - ``clk``
     - 353
     - 0
     - 823
     - 0 to 30%
   * - ``scan_in[1]``
     - func
     - in
     - ``ring_clk``
     - 1,500
     - 0
     - 3,500
     - 0 to 30%
   * - ``scan_out[1]``
     - func
     - out
     - ``ring_clk``
     - 1,500
     - 0
     - 3,500
     - 0 to 30%
   * - ``scan_en`` ``test_mode``
     - func
     - in
     - ``clk``
     - 353
     - 0
     - 823
     - none
   * - ``rst_n``
     - func
     - in
     - ``clk``
     - bound 1,176
     - 0
     - bound 1,176
     - none
   * - ``ring_rst_n``
     - func
     - in
     - ``ring_clk``
     - bound 1,176
     - 0
     - bound 1,176
     - none

The SDC writes whole picoseconds, so 30% of the core period (352.8 ps) stands there as 353 ps, and the check allows half a picosecond between the two.

Sign-off holds ``scan_en`` and ``test_mode`` at 0 in functional mode, so their 353 ps binds only the flow's own timing, in which the two pins are free, and the sign-off configuration has no entry for them. The resets have no budget. Each level bounds its own reset paths to one core period from its pin (``set_max_delay -ignore_clock_latency`` with no hold check), so the flat path from the top's pin to a partition's synchronizer is bounded by neither level alone (see "Resets").

Budgets in the test modes
-------------------------

In shift and capture both clocks run at 10 ns, and every partition port has 30% of the period outside, as every top port does. The scan ports reach the top's scan pins with no register between, so they get 33% (3,300 ps), and the extra 300 ps covers the top's wire and buffers from its scan pins to the partition's north edge.

.. list-table:: Test modes
   :header-rows: 1
   :widths: 28 8 5 9 10 9 10 11

   * - Ports
     - Modes
     - Dir
     - Clock
     - Top's part (ps)
     - Top's minimum (ps)
     - Partition's part (ps)
     - Sign-off entry
   * - ``rst_n`` ``req_valid`` ``req_data*`` ``ll_crd_req`` ``ll_crd_rwd`` ``ll_rsp_valid`` ``ll_rsp_data*``
     - shift, capture
     - in
     - ``clk``
     - 3,000
     - 0
     - 7,000
     - 0 to 30%
   * - ``req_ready`` ``queues_empty`` ``credits_loaded`` ``cpl_*`` ``ll_req_valid`` ``ll_req_data*``
     - shift, capture
     - out
     - ``clk``
     - 3,000
     - 0
     - 7,000
     - 0 to 30%
   * - ``ring_rst_n`` ``ring_in_valid`` ``ring_in_data*`` ``port_id*``
     - shift, capture
     - in
     - ``ring_clk``
     - 3,000
     - 0
     - 7,000
     - 0 to 30%
   * - ``ring_out_valid`` ``ring_out_data*``
     - shift, capture
     - out
     - ``ring_clk``
     - 3,000
     - 0
     - 7,000
     - 0 to 30%
   * - ``scan_in[0]``
     - shift, capture
     - in
     - ``clk``
     - 3,300
     - 0
     - 6,700
     - 0 to 33%
   * - ``scan_out[0]``
     - shift, capture
     - out
     - ``clk``
     - 3,300
     - 0
     - 6,700
     - 0 to 33%
   * - ``scan_in[1]``
     - shift, capture
     - in
     - ``ring_clk``
     - 3,300
     - 0
     - 6,700
     - 0 to 33%
   * - ``scan_out[1]``
     - shift, capture
     - out
     - ``ring_clk``
     - 3,300
     - 0
     - 6,700
     - 0 to 33%
   * - ``test_mode``
     - shift, capture
     - in
     - ``clk``
     - held at 1
     - none
     - none
     - 0 to 30%
   * - ``scan_en``
     - shift
     - in
     - ``clk``
     - held at 1
     - none
     - none
     - 0 to 30%
   * - ``scan_en``
     - capture
     - in
     - ``clk``
     - held at 0
     - none
     - none
     - 0 to 30%

The sign-off entry of ``test_mode`` and ``scan_en`` in the test modes is the catch-all 30% of every port. The SDC holds both pins constant there and sets no delay on them, so the entry times nothing.

Derivation
----------

Each budget rests on two figures of the top, measured on the final floorplan: the longest wire that a port group crosses at the top, and the clock arrival that the split assumes on each side. ``scripts/budget_wires.tcl`` measures both on a routed top. It traces the worst setup path through every pin of every copy at SS on the sign-off extraction, and gives the top's delay between the partition pin and the register (or die pin) at the other end, the routed length of the top's nets on that path, and the top's part that the path uses, counted from the copy's mean arrival as the budget is. The figures below are those of the routed top of run S28 ("Partition boundary wires on S28" in the run records). The OCV derate of the launch and capture clocks is in the path arrivals and counts against the top.

Clock arrival
~~~~~~~~~~~~~

Every split assumes that the mean clock arrival at a partition's registers lies within 50 ps of the mean at the top's registers. The top's tree stage balances each partition to the top's registers, taking the partition's mean as its clock pin's arrival plus the middle of the view's shortest and longest tree path (234.5 and 311.9 ps for ``clk``, 104.7 and 129.4 ps for ``ring_clk``, at SS). On S28 at SS, with arrivals midway between early and late:

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Clock
     - Top's registers
     - ``u_port0``
     - ``u_port1``
     - ``u_port2``
     - ``u_port3``
   * - ``clk``
     - 636.0 ps
     - -36.6 ps
     - -49.7 ps
     - -23.6 ps
     - -25.5 ps
   * - ``ring_clk``
     - 480.6 ps
     - -43.5 ps
     - -39.7 ps
     - +11.8 ps
     - +11.7 ps

The assumption holds on S28, but only just at ``u_port1``. The partitions' registers run early, which helps their outputs and costs their inputs. ``check_targets.py``, which counts the latest arrival and the view's longest path, reads the partitions' mean 15.9 ps early on the same layout. The view gives no mean of its own, so the middle of its two tree paths stands in for it.

Core clock ports
~~~~~~~~~~~~~~~~

The top's part of a core port covers the top's register, its wire to the partition's north edge, and the 50 ps of clock offset. The partition drives ``req_ready``, ``queues_empty``, ``credits_loaded`` and ``cpl_*`` straight from registers, so its 376 ps covers the clock-to-output delay and its buffers to the north edge. The top needs the larger part for the wire back to the north logic and for what the flag feeds there: the steering FIFO's output gate for ``req_ready``, the drain check of node 0 for ``queues_empty``, and the staging FIFOs' gates for the beats.

Link-layer ports
~~~~~~~~~~~~~~~~

The link-layer ports pass the top through one buffer each, with nothing else between the partition's register and the die edge. Their budget at the partition is the specification's budget at the top (470 ps for requests, 410 ps for credits, 450 ps for responses) plus 40 ps for the buffer and the few microns of wire to the pin. On S28 the buffer and wire take 24.8 to 36.0 ps, within the 40 ps. The timer also adds the top's external delay to the late, derated arrival at the budget's reference pin, so the partition's early clock (up to 49.7 ps) and the derate (about 40 ps at these latencies) both fall on the inputs. The inputs therefore carry 100 ps more for credits and 110 ps more for responses: 550 ps and 600 ps. The partition used at most 235 ps and 364 ps of its own part on these paths in the flat run of S28, so the smaller part still leaves it room. The requests out keep 510 ps, because the early clock helps an output.

Ring ports and ``port_id``
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring period is 5,000 ps. Each ring port meets the register of the neighbouring node: node 0 at the top for ``ring_in`` of port 0, the die pin for ``ring_out`` of port 3, and the next partition for the other hops. With 3,000 ps outside, each node keeps 2,000 ps inside its own boundary, and 1,000 ps is left for the wire between two partitions. Only the ring node reads ``port_id``, so it is timed on ``ring_clk`` like the ring inputs, although it is tied at the top.

Scan ports and test controls
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In functional mode the scan ports have 30% of their chain's clock period, as at the top. The scan ports and the test controls reach the top's pins with no register between, so their budget at the partition carries the top's external budget and leaves nothing for the top's own wire.

Resets
~~~~~~

The resets are asynchronous in functional mode and are bounded by ``set_max_delay`` to one core period at each level, with no hold check. In the test modes the reset synchronizers are bypassed, and the reset pins are timed as inputs on their own clock.

Measured on S28
---------------

The table gives the top's part that the worst path through each group uses in each placement, at SS with extraction, against the group's budget. The wire is the routed length of the top's nets on the longest path of the group.

.. list-table::
   :header-rows: 1
   :widths: 22 10 11 11 11 11 12 12

   * - Group
     - Budget (ps)
     - ``u_port0`` (ps)
     - ``u_port1`` (ps)
     - ``u_port2`` (ps)
     - ``u_port3`` (ps)
     - Longest wire (um)
     - Held
   * - ``req_valid``, ``req_data``
     - 500
     - 346.5
     - 320.6
     - 476.9
     - 380.4
     - 258.6
     - yes
   * - ``req_ready``
     - 800
     - 575.4
     - 651.5
     - 791.5
     - 654.6
     - 369.7
     - yes
   * - ``queues_empty``
     - 800
     - 747.6
     - 691.8
     - 810.2
     - 898.8
     - 538.5
     - no
   * - ``credits_loaded``
     - 800
     - 318.0
     - 303.4
     - 516.5
     - 493.7
     - 368.4
     - yes
   * - ``cpl_*``
     - 800
     - 560.8
     - 620.2
     - 422.8
     - 531.9
     - 490.7
     - yes
   * - ``ll_req_*``
     - 510
     - 465.0
     - 451.6
     - 477.9
     - 475.9
     - 6.8
     - yes
   * - ``ll_crd_*``
     - 550
     - 511.5
     - 525.0
     - 497.8
     - 500.0
     - 5.9
     - yes
   * - ``ll_rsp_*``
     - 600
     - 558.6
     - 570.9
     - 545.2
     - 547.1
     - 7.7
     - yes
   * - ``ring_in_*``
     - 3,000
     - 1,518.6
     - 214.4
     - 205.5
     - 220.9
     - 987.5
     - yes
   * - ``ring_out_*``
     - 3,000
     - 550.3
     - 514.9
     - 557.4
     - 2,057.4
     - 73.8
     - yes
   * - ``scan_in[0]``
     - 353
     - 521.0
     - 594.2
     - 868.6
     - 822.9
     - 501.3
     - no
   * - ``scan_in[1]``
     - 1,500
     - 1,665.8
     - 1,732.2
     - 1,867.1
     - 2,108.4
     - 489.4
     - no
   * - ``scan_out[0]``
     - 353
     - 361.2
     - 385.0
     - 557.9
     - 682.8
     - 416.6
     - no
   * - ``scan_out[1]``
     - 1,500
     - 1,522.5
     - 1,570.0
     - 1,775.7
     - 1,927.9
     - 438.1
     - no
   * - ``scan_en``, ``test_mode``
     - 353
     - 1,195.4
     - 1,275.1
     - 876.0
     - 990.5
     - 795.1
     - no, untimed in sign-off

``port_id`` has no timed path, because both bits are constant. At the top each bit is tied through the constant net of a decoder's stamp bit (``u_decoder0.in_stamp[0]`` or ``u_decoder1.in_stamp[0]``), which runs 296.5 to 297.9 um. The resets reach the partitions' pins 337 to 518 ps after the die pins, through 489 to 598 um of wire, and the flat run of S28 meets the one-period bound from the top's pin to each partition's synchronizer with 489.9 ps or more to spare.

Where the top misses
--------------------

S28 does not meet these budgets:

- ``queues_empty`` of ``u_port2`` and ``u_port3``, by 10.2 and 98.8 ps. The flag crosses up to 538.5 um of the top, through four to six cells, to the enable of node 0's copy gate.
- The scan ports in functional mode, in every placement, by up to 608 ps. The scan routes from the west edge to the partitions' north edges run up to 501 um, each scan input is driven by one cell into up to 94 fF, and the routes take 49 to 589 ps. The same routes exceed the 300 ps that the test modes allow above the top's 30% at ``u_port2`` and ``u_port3`` (up to 588.5 ps). Timing in the test modes still passes, with 842.4 ps of setup slack at SS in the flat run.
- ``scan_en`` and ``test_mode`` in functional mode, which pass the test controls' buffer trees (8 to 13 cells, 460 to 833 ps). Sign-off holds both pins at 0, so this miss binds only the partition's flow.

On S28 the top loads the partition's outputs to the north logic with up to 43.1 fF (``credits_loaded`` of ``u_port2``), 34.9 fF at ``req_ready`` and 32.1 fF on the beats, and the flat run of S28 shows the partition's part of that group short by 14.9 to 40.8 ps at SS. The partition was timed into 5 fF on every output then. It is now timed into 45 fF on ``req_ready``, ``queues_empty``, ``credits_loaded``, ``cpl_*``, ``ring_out_*`` and ``scan_out*``, and into 5 fF on the link-layer requests, whose top-level buffer stands a few microns from the pin. Hold is not measured here. The flat run shows the top's hold part at the beats short by up to 168 ps, which comes from the spread of the top's clock tree rather than from the budget.

Checking the figures
--------------------

Run the check from the repository root. It reads these tables, the partition's SDC of every mode in its sign-off configuration, the configuration's ``[[timing.port]]`` entries and the partition's RTL, and ends with ``BUDGETS PASS`` or ``BUDGETS FAIL``:

.. code-block:: sh

   python3 scripts/check_budgets.py

It fails when a table, the SDC and the sign-off entry disagree on any port bit and mode, when a port of the RTL has no row in some mode, when a row or an SDC line cannot be read, and when a file is missing. ``sh tests/cases/budgets_cases.sh`` runs it on the committed files, which must pass, and on six bad inputs, which must each fail for their own reason.

To measure the wires of a routed top again, run from the repository root:

.. code-block:: sh

   BUDGET_DB=build/kamenz_sched/final.odb \
   BUDGET_SPEF=build/signoff/kamenz_sched/parasitics/SS.spef \
   BUDGET_SDC=constraints/kamenz_sched/func.sdc BUDGET_OUT=build/budget_wires \
   LEVEL=kamenz_sched THREADS=2 OUT_DIR=build/budget_wires FLOW_DIR=flow \
   PORT_VIEW_DIR=build/kamenz_port/views \
   openroad -no_init -exit scripts/budget_wires.tcl

It writes ``clocks.tsv``, ``pins.tsv`` (one row for each pin and copy) and ``summary.tsv`` (the worst pin and the longest wire of each group and copy) into ``BUDGET_OUT``, and takes about 9 minutes with two threads and 3 GB of memory.
