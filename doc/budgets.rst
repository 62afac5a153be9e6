Port budgets
============

The port partition ``kamenz_port`` is closed alone, so every one of its ports carries a budget that holds in all four placements. Each partition port meets a register on the other side of the boundary, and the clock period is split between the two sides of that path. The top's part is what the partition sees as its external delay (``set_input_delay`` or ``set_output_delay`` in the partition's SDC), and the partition keeps the rest. Both parts count from the mean clock arrival at the registers of their own level, as the top's budgets do.

You can find the numbers in the partition's SDC (the constraints of ``kamenz_port`` by mode) and in its sign-off configuration, which holds the same figures as ``[[timing.port]]`` entries. The partition's limits file is not locked, so these budgets are the project's own.

Core clock
----------

The core period is 1,176 ps. The top's part of each path allows for the launch or capture register at the top, up to about 250 um of buffered wire between the north logic and the farthest partition (port 0 or 3), and 50 ps of skew between the top's tree and the partition's mean arrival. A wire of that length costs about 300 ps at the slow corner.

=====================================  ===============================================  ===========  =================
Port group                             Source or sink at the top                        Top's part   Partition's part
=====================================  ===============================================  ===========  =================
``req_valid``, ``req_data``            Output register of the port's steering FIFO      500 ps       676 ps
``req_ready``                          Steering FIFO read logic and output register     800 ps       376 ps
``queues_empty``, ``credits_loaded``   Node 0 drain and load registers                  800 ps       376 ps
``cpl_*``                              Beat staging FIFO of the completion buffer       800 ps       376 ps
``ll_req_*``                           Link layer, through one top-level buffer         510 ps       666 ps
``ll_crd_*``                           Link layer, through one top-level buffer         450 ps       726 ps
``ll_rsp_*``                           Link layer, through one top-level buffer         490 ps       686 ps
=====================================  ===============================================  ===========  =================

The partition drives ``req_ready``, ``queues_empty``, ``credits_loaded`` and ``cpl_*`` straight from registers, so 376 ps is enough for the clock-to-output delay and the buffers to the north edge. The top needs its larger part for the wire back to the north logic, the staging FIFO's write select and the AND of the four ``queues_empty`` bits at node 0.

The link-layer ports pass the top through one buffer each, with nothing else between the partition's register and the die edge. Their budget at the partition is therefore the specification's budget at the top (470 ps for requests out, 410 ps for credits in, 450 ps for responses in) plus 40 ps for the top buffer (a ``BUFx2_ASAP7_75t_R`` at the slow corner) and the few microns of wire from the partition's south edge to the pin.

Ring clock
----------

The ring period is 5,000 ps. Each ring port meets the register of the neighbouring node, which is node 0 at the top for ``ring_in`` of port 0 and another partition for the other hops. The external delay is 3,000 ps each way, so each node keeps 2,000 ps inside its own boundary and 1,000 ps is left for the wire between two nodes. The longest hop runs from node 0 in the north to port 0 on the west side. Only the ring node reads ``port_id``, so it is timed on ``ring_clk`` like the ring inputs, although it is static.

==================  ===============================================  ===========  =================
Port group          Source or sink                                   Top's part   Partition's part
==================  ===============================================  ===========  =================
``ring_in_*``       Output register of the previous node             3,000 ps     2,000 ps
``ring_out_*``      Input register of the next node                  3,000 ps     2,000 ps
``port_id``         Tie cells at the top                             3,000 ps     2,000 ps
==================  ===============================================  ===========  =================

Test ports and test modes
-------------------------

In functional mode the scan ports have 30% of their chain's clock period, as at the top (353 ps on ``clk`` for chain 0, 1,500 ps on ``ring_clk`` for chain 1). In shift and capture both clocks run at 10 ns, and every partition port has 30% of the period outside, as every top port does. The scan ports reach the top's scan pins with no register between, so they get 33% (3,300 ps) to cover the wire from the top's pins to the partition's north edge.

The resets are asynchronous in functional mode and are bounded by ``set_max_delay`` to one core period, with no hold check. In the test modes the reset synchronizers are bypassed, and the reset pins are timed as inputs on their own clock.
