Top-level placement: global placement that did not converge
===========================================================

The first global placement of ``kamenz_sched`` ran timing-driven and routability-driven, as the partition does. After 22 minutes and 1,230 iterations the overflow of the main region still stood at 0.94. Each timing pass inserted several thousand buffers and the routability pass then went back to an earlier state:

.. code-block:: text

       270 |   0.5093 |  1.335550e+06 |   +4.23% |  2.42e-07 |
       350 |   0.9343 |  7.952750e+05 |   -0.05% |  1.35e-11 |
      1150 |   0.9373 |  7.921581e+05 |   -0.02% |  6.22e-12 |
      1230 |   0.9378 |  7.985481e+05 |   +0.36% |  3.08e-10 |

The same log showed only 16 movable cells in the fence above the keep-out, where 4,388 had been placed in its group at the floorplan. The scan swap rebuilds each flop under its own name and had dropped the new flops from their group.

The run was stopped. The scan swap now puts each rebuilt flop back into the group of the flop that it replaces. The top is placed by wire length alone, and timing is repaired after global placement. The next run placed the top in 5 minutes, with 4,388 cells in the fence.

The second run then stopped in legalization (DPL-0036, 552 cells), because repair buffers had been inserted inside the fence without joining its group. Before each detailed placement the flow now adds every cell that lies in a fence and has no group to the fence's group. The next attempt stopped in legalization again, on 66 long-wire buffers that repair had dropped over the partitions, up to 35 um from the nearest row. Detailed placement now allows 60 um of movement, and the third attempt legalized with a largest move of 79 um.

==============================  ===============  ================
Figure                          First run        Second run
==============================  ===============  ================
Global placement time           over 22 min      about 5 min
Overflow at the end             0.94 (stopped)   0.10
Cells in the staging fence      16               4,388
==============================  ===============  ================

Timing at the end of global placement is not a useful figure at the top, because no net had been buffered yet (worst slack -111,735 ps on nets of several thousand loads such as ``scan_en``).
