Partition placement: scan enable buffered as a chain
====================================================

The first global placement of ``kamenz_port`` stopped at the placement checks with a worst setup slack of -2,737 ps at SS. The placer's timing-driven passes keep the buffers that they insert, and on ``scan_en``, which by then reached 4,738 scan flops, these buffers formed one chain of about 50 stages:

.. code-block:: text

    1500.0 1500.0 ^ input external delay
      65.1 1609.3 ^ load_slew454/Y (BUFx6f_ASAP7_75t_R)
      58.8 1668.1 ^ load_slew290/Y (BUFx10_ASAP7_75t_R)
    ...
      54.6 3872.9 ^ load_slew216/Y (BUFx10_ASAP7_75t_R)
       2.6 3875.5 ^ u_response.beat_data[245]_reg/SE (SDFHx1_ASAP7_75t_L)
    -2737.1   slack (VIOLATED)

The same run failed ``check_setup``, because ``rst_n`` and ``ring_rst_n`` had no input delay, which left the first stages of both reset synchronizers as unconstrained endpoints. The constraints were changed to give both resets an input delay, and the next run passed the check.

The flow now sets a maximum fanout of 24 in its own sessions, ahead of global placement and repair. The SDC is not changed by this. The buffers on ``scan_en`` then form a tree of four levels, and the worst path through it arrives at 853 ps.

========================  ===============  ==============
Figure                    Before           After
========================  ===============  ==============
WNS after global place    -2,737 ps        -342 ps
TNS after global place    -8,141,533 ps    -158,099 ps
Depth of ``scan_en``      about 50 stages  4 stages
========================  ===============  ==============

Hold was not repaired and nothing was routed, so no overflow or DRC figure exists for this run.
