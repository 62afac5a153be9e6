Partition placement: hold cells used as port buffers
====================================================

The second run of ``kamenz_port`` reached detailed placement with a worst setup slack of -1.8 ps and a total of -54.8 ps at SS. The resizer had buffered the ports with the kit's hold buffer:

.. code-block:: text

    [INFO RSZ-0027] Inserted 378 HB3xp67_ASAP7_75t_L input buffers.
    [INFO RSZ-0028] Inserted 379 HB3xp67_ASAP7_75t_L output buffers.

The platform keeps its ``*xp*`` and ``*x1p*`` cells out of synthesis but not out of the resizer, which reads only the Liberty. Every session after the floorplan now marks the same cells as don't-use, and also the scan flops, clock gates, latches and plain flops, so that repair never undoes the scan swap. The next run buffered the ports with ``BUFx2_ASAP7_75t_L`` and closed setup.

=====================  ========  ========
Figure at SS           Before    After
=====================  ========  ========
WNS                    -1.8 ps   +0.03 ps
TNS                    -54.8 ps  0 ps
Worst hold (ideal)     +13.1 ps  -1.8 ps
Utilization            57%       57.1%
=====================  ========  ========

The two runs started from netlists of different RTL versions (the second before and the third after an RTL update of the way unit), so the change in slack is not due to the buffers alone. Hold is shown with ideal clocks and was not repaired.
