Partition rebuild on the new budgets and hold margin (P9)
=========================================================

Flat timing of S28 with P8 read the partition's own hold share short at its inputs, by 2.0 to 4.0 ps at FF in functional mode and by up to 13.9 ps at SS in the test modes, although P8 signed off alone with +3.8 ps of hold at FF. The boundary wires of S28 also showed two budgets that the top could not meet whatever its repair: the link-layer credits and responses, where the split left no room for the partitions' early clock and the derate at the reference, and the outputs to the north logic, which the partition drove into 5 fF while the top loads them with up to 43.1 fF (see "Partition boundary wires on S28").

P9 is ``make gds views LEVEL=kamenz_port THREADS=6`` with three changes (commits e9c49c9 and 4ae32ec):

=====================================  ==============  ==============
Setting                                P8              P9
=====================================  ==============  ==============
Hold margin, tree and global route     10 ps           30 ps
``ll_crd_*`` input budget              450 ps          550 ps
``ll_rsp_*`` input budget              490 ps          600 ps
Load on outputs to the top's logic     5 fF            45 fF
=====================================  ==============  ==============

The partition's SDC, its sign-off entries and ``doc/budgets.rst`` hold the same figures, and ``scripts/check_budgets.py`` passes on them. The budget change made placement run again. The stage lines:

.. code-block:: text

   place_detail: worst slack max -2.12
   cts: SS setup WNS -15.8 ps TNS -221.7 ps, hold WNS -55.1 ps TNS -131.8 ps
   route_global: overflow 0 after repair
   route_global: SS setup WNS -2.9 ps TNS -30.2 ps, hold WNS 60.3 ps TNS 0.0 ps
   route_global: FF setup WNS 137.3 ps TNS 0.0 ps, hold WNS 28.0 ps TNS 0.0 ps

============================  ==========  ==========
Global route, after repair    P8          P9
============================  ==========  ==========
SS setup                      -1.0 ps     -2.9 ps
SS hold                       +25.6 ps    +60.3 ps
FF hold                       +10.0 ps    +28.0 ps
Overflow                      0           0
============================  ==========  ==========

The hold misses left after the tree (-55.8 ps at FF, at the queue SRAMs' write pins from ``req_data``; P8 had -41.3 ps at FF after its tree) are repaired at the global route, where the margin of 30 ps is met. The detailed router converged more slowly than P8's, on a machine shared with the top's runs: 13,411, 2,875, 2,601, 303, 106, 68, 4, 3 and 3 violations after its first nine iterations, about 40 minutes an iteration at first and 3 to 4 minutes at the end (P8: 9,462, 1,254, 988, 28, 2, 2 and 0) and left 0 after its tenth.

The timing ECO (Vt swaps only, 20 rounds of four cells) then took SS setup on the flow's extraction from -23.8 ps to -6.8 ps and stopped at its round limit:

.. code-block:: text

   eco: round 0, 4 cells swapped, SS setup -23.8 ps
   eco: round 19, 4 cells swapped, SS setup -6.8 ps
   eco: SS setup WNS -6.8 ps TNS -61.4 ps, hold WNS 46.4 ps TNS 0.0 ps
   eco: FF setup WNS 138.7 ps TNS 0.0 ps, hold WNS 20.1 ps TNS 0.0 ps
   finish: cells 45375, cell area 5615.5 um2
   finish: utilization 70.8% of 9586.3 um2
   final_views: SS setup -7.7 ps, hold 56.7 ps

=============================  ==============  ==============
Routed, after the ECO          P8              P9
=============================  ==============  ==============
SS setup                       +2.5 ps         -6.8 ps
FF hold                        +3.8 ps         +20.1 ps
Cells                          37,472          45,375
Cell area                      5,008 um2       5,616 um2
Utilization                    64.4%           70.8%
Vt swaps in the ECO            37              80
=============================  ==============  ==============

Hold at FF now has the margin that flat timing asked for, but setup misses by 6.8 ps at SS, and the partition holds 7,903 more cells and 607 um2 more area than P8 after the same placement (31,462 cells, 4,406 um2). Where the cells came in, and whether the heavier output loads or the hold margin caused them, was not traced. P9 is therefore not a sign-off candidate as it stands, and P8 stays the partition's signed-off layout.

``signoff run signoff/kamenz_port.toml -j 4`` on P9 (worktree of commit e9c49c9, with the budgets and hold margin of this record) ended in 24 minutes:

.. code-block:: text

   FAIL  slack        53 of 54 items passed, 883 s
           fail output_setup/func/SS: -0.006751 ns (at least 0), u_response.beat_data[203]_reg/QN to cpl_data[203]; 20 of 379 endpoints miss, by 0.06081 ns in all
   FAIL  record       17 of 19 items passed, 0 s
           fail cell_area_um2: 5615.5, recorded as 5007.9 (within 100)
           fail wire_length_um: 2.7545e+05, recorded as 2.351e+05 (within 4.7e+03)
   SIGNOFF FAIL kamenz_port (not signed off): 27 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passes, among them drc, lvs, ir, clocks, electrical, crossings, equiv and gatesim, with hold at +19.9 ps (P8: +3.8 ps). The setup miss is at the beat outputs, which now drive the 45 fF that the top puts on them, from their registers' QN. The wire length grew by 17% and the cell area by 12% against the recorded P8. P9 is not recorded, and P8 stays the partition's signed-off layout.

