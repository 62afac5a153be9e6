Partition boundary wires on S28
===============================

The partition's budgets were set before the top was placed, from an estimate of about 250 um of buffered wire between the north logic and the farthest partition. This run measures what the routed top of S28 actually puts on each side of the boundary, so that the budgets can be derived from it.

``scripts/budget_wires.tcl`` reads the routed top of S28 (``build/kamenz_sched/final.odb``), the sign-off run's extraction at SS (``build/signoff/kamenz_sched/parasitics/SS.spef``), the partition's SS view of P8 and the top's functional SDC with the test pins held, as the sign-off does. For every pin of every copy it traces the worst setup path through the pin and writes the top's delay between the pin and the register or die pin at the other end, the routed length of the top's nets on that path (``report_wire_length -detailed_route``), the load on the pin's net, and the top's part that the path uses, counted from the copy's mean clock arrival. The command, with two threads:

.. code-block:: sh

   BUDGET_DB=build/kamenz_sched/final.odb \
   BUDGET_SPEF=build/signoff/kamenz_sched/parasitics/SS.spef \
   BUDGET_SDC=constraints/kamenz_sched/func.sdc BUDGET_OUT=build/budget_wires \
   LEVEL=kamenz_sched THREADS=2 OUT_DIR=build/budget_wires FLOW_DIR=flow \
   PORT_VIEW_DIR=build/kamenz_port/views \
   openroad -no_init -exit scripts/budget_wires.tcl

.. code-block:: text

   budget_wires: clk top registers 12310, mean 636.0 ps
   budget_wires: clk u_port0 mean 599.4 ps, -36.6 ps from the top
   budget_wires: clk u_port1 mean 586.3 ps, -49.7 ps from the top
   budget_wires: clk u_port2 mean 612.4 ps, -23.6 ps from the top
   budget_wires: clk u_port3 mean 610.6 ps, -25.5 ps from the top
   budget_wires: ring_clk top registers 1044, mean 480.6 ps
   budget_wires: ring_clk u_port0 mean 437.1 ps, -43.5 ps from the top
   budget_wires: ring_clk u_port1 mean 440.9 ps, -39.7 ps from the top
   budget_wires: ring_clk u_port2 mean 492.4 ps, +11.8 ps from the top
   budget_wires: ring_clk u_port3 mean 492.3 ps, +11.7 ps from the top
   budget_wires: 3124 pins traced, 12 without a timed path
   budget_wires: ll_credits u_port1 ll_crd_rwd ll1_crd_rwd 26.0 525.0 1 1.70 5.4 ll_crd_req 5.5 24.5
   budget_wires: queues_empty u_port3 queues_empty u_map_node.u_copy_gate.u_icg/ENA 571.0 898.8 6 8.70 538.5 queues_empty 538.5 571.0

The mean of the top's registers, 636.0 ps, is the figure that the sign-off run reads as the clock arrival of ``clk`` at SS, so the budgets' reference is the same here and there. The twelve pins without a path are the eight ``port_id`` bits, which are tied, and ``ll_req_data[55]`` of each copy, which is constant at ``WAYS`` = 4.

Longest wires
-------------

Each cell gives the routed wire of the top's nets on the longest path of the group in that placement, and the top's delay on that path between the partition pin and the far register's clock pin or the die pin. An output's delay ends at the far register's data pin.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Group
     - ``u_port0``
     - ``u_port1``
     - ``u_port2``
     - ``u_port3``
   * - ``req_valid``, ``req_data``
     - 43.9 um, 183.5 ps
     - 46.9 um, 195.4 ps
     - 162.8 um, 386.2 ps
     - 258.6 um, 314.1 ps
   * - ``req_ready``
     - 174.7 um, 345.9 ps
     - 247.2 um, 450.1 ps
     - 369.7 um, 533.9 ps
     - 282.6 um, 436.1 ps
   * - ``queues_empty``
     - 399.8 um, 431.0 ps
     - 312.2 um, 388.3 ps
     - 428.8 um, 480.6 ps
     - 538.5 um, 571.0 ps
   * - ``credits_loaded``
     - 150.9 um, 300.9 ps
     - 67.1 um, 299.4 ps
     - 278.8 um, 486.4 ps
     - 368.4 um, 465.5 ps
   * - ``cpl_*``
     - 490.7 um, 514.6 ps
     - 374.5 um, 456.5 ps
     - 221.0 um, 308.4 ps
     - 403.0 um, 450.1 ps
   * - ``ll_req_*``
     - 6.5 um, 36.0 ps
     - 6.3 um, 34.9 ps
     - 6.8 um, 35.5 ps
     - 6.4 um, 35.1 ps
   * - ``ll_crd_*``
     - 5.9 um, 25.5 ps
     - 5.5 um, 24.5 ps
     - 5.8 um, 24.8 ps
     - 5.9 um, 25.2 ps
   * - ``ll_rsp_*``
     - 7.5 um, 31.6 ps
     - 6.9 um, 29.1 ps
     - 7.6 um, 31.3 ps
     - 7.7 um, 32.3 ps
   * - ``ring_in_*``
     - 987.5 um, 1,381.6 ps
     - 13.5 um, 0.5 ps
     - 73.8 um, 12.6 ps
     - 13.3 um, 0.7 ps
   * - ``ring_out_*``
     - 13.5 um, 0.5 ps
     - 73.8 um, 12.6 ps
     - 13.3 um, 0.7 ps
     - 25.8 um, 40.9 ps
   * - ``port_id``
     - 297.9 um, constant
     - 297.9 um, constant
     - 297.9 um, constant
     - 296.5 um, constant
   * - ``scan_in[0]``
     - 102.7 um, 92.0 ps
     - 200.2 um, 152.1 ps
     - 429.9 um, 452.6 ps
     - 501.3 um, 405.1 ps
   * - ``scan_in[1]``
     - 101.3 um, 90.7 ps
     - 199.2 um, 160.8 ps
     - 361.0 um, 347.2 ps
     - 489.4 um, 588.5 ps
   * - ``scan_out[0]``
     - 58.6 um, 49.2 ps
     - 145.5 um, 86.1 ps
     - 293.5 um, 232.9 ps
     - 416.6 um, 359.7 ps
   * - ``scan_out[1]``
     - 62.7 um, 62.7 ps
     - 166.1 um, 106.4 ps
     - 334.1 um, 260.5 ps
     - 438.1 um, 412.8 ps
   * - ``rst_n``, ``ring_rst_n``
     - 598.0 um, 465.0 ps
     - 598.0 um, 450.2 ps
     - 598.0 um, 307.8 ps
     - 489.0 um, 518.2 ps
   * - ``scan_en``, ``test_mode``
     - 795.1 um, 766.4 ps
     - 767.9 um, 833.0 ps
     - 468.5 um, 231.8 ps
     - 404.4 um, 572.7 ps

The top's part that the worst path of each group uses, against its budget, is tabled in Budgets ("Measured on S28"). Against the budgets, ``ll_crd_*`` and ``ll_rsp_*`` miss in every placement although their buffer and wire take only 24.5 to 36.0 ps, because the partitions' clock runs early and the sign-off counts the top's external delay from the late arrival at its reference (675.4 ps against the mean of 636.0 ps at SS). ``queues_empty`` misses at ``u_port2`` and ``u_port3`` (810.2 and 898.8 ps against 800 ps), and the scan ports and test controls miss everywhere, because their budget leaves nothing for the top's wire. The path from node 0 to ``ring_in`` of port 0 crosses 21 cells and 987.5 um, and still uses only 1,518.6 ps of its 3,000 ps.

The loads on the partition's outputs reach 43.1 fF (``credits_loaded`` of ``u_port2``), 34.9 fF (``req_ready`` of ``u_port3``) and 32.1 fF (``cpl_beat`` of ``u_port3``), where the partition's own timing assumes 5 fF.

Budget check
------------

``python3 scripts/check_budgets.py`` reads the tables of Budgets, the partition's SDC of the three modes named in its sign-off configuration, the configuration's ``[[timing.port]]`` entries and the partition's RTL, and passes on the committed files in about a second:

.. code-block:: text

   check_budgets: kamenz_port: 786 port bits in rtl/kamenz_port.v
   check_budgets: func: 784 port delays, 2 bounds, 2 constants in ./constraints/kamenz_port/func.sdc
   check_budgets: 37 rows by mode compared, 0 problems
   BUDGETS PASS

``sh tests/cases/budgets_cases.sh`` runs it on six bad inputs, each of which fails for its own reason: the credit budget changed in the table alone, in the sign-off configuration alone, the response budget changed in the SDC alone, an RTL port without a row, a row whose top's part cannot be read, and a missing configuration:

.. code-block:: text

   budgets_cases: crd_config: exit 1 with 'the sign-off configuration gives ll_crd_req '0 to 0.46 ns' in func', as it must
   budgets_cases: rsp_sdc: exit 1 with 'the func SDC gives ll_rsp_valid 500.0/0.0 ps, the table 490/0 ps', as it must
   budgets_cases: every case ended as expected

The check holds the three sources to each other, not to the layout: it passes while S28 misses some of the budgets above.

What failed and what was not checked
------------------------------------

The first two sessions stopped on errors of the script before any figure was written: the view's clock pins are written ``pin("clk")``, which its first pattern missed, and the copies' names were read with one call on a list. The figures above come from a session that read the same databases and ran the corrected script's measurement. The script was then run once more as committed, with the command above.

Only setup at SS in functional mode was traced. Hold, the other corners and the test modes were not, although the wires and delays of the test modes are those of functional mode, since the layout is the same. The partition's mean is taken as the middle of its view's shortest and longest tree path, since the view carries no mean, and that choice moves the offsets by tens of picoseconds. ``check_targets.py``, which takes the latest arrival and the view's longest path, reads the partitions 15.9 ps early on the same layout. S28 is not signed off, and these wires will move with the next layout of the top.
