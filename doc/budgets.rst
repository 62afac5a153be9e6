Port budgets
============

The port partition ``kamenz_port`` is closed alone, so each of its ports carries a budget that holds in all four placements. A partition port meets a register on the other side of the boundary, and the clock period is split between the two sides of that path. The top's part is the external delay in the partition's SDC (``set_input_delay`` or ``set_output_delay``), and the partition keeps the rest. Both parts count from the mean clock arrival at the registers of their own level, as the top's own port budgets do, so the split holds only while the two means stay close (see "Clock arrival").

The figures stand in three places: the tables below, the partition's SDC of each mode, and its sign-off configuration as ``[[timing.port]]`` entries. ``python3 scripts/check_budgets.py`` fails unless all three agree for every port group, and it also fails on a port of the partition's RTL without a budget. The partition's limits file is not locked, so these budgets are the project's own.

The partition is closed against these figures by run P8, whose sign-off on the current RTL (commit 85b9be8) gives SIGNOFF PASS with +2.5 ps of setup slack at SS and +3.8 ps of hold slack at FF ("Partition sign-off on the routed layout" in the run records). The slack figures rest on the queue SRAM's typical-only view and are estimates.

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
     - 450
     - 0
     - 726
     - 0 to 0.45 ns
   * - ``ll_rsp_valid`` ``ll_rsp_data*``
     - func
     - in
     - ``clk``
     - 490
     - 0
     - 686
     - 0 to 0.49 ns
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
