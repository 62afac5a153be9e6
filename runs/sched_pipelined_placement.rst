Top-level placement: pipelined completion buffer
================================================

Run S2 had missed by 2,486 ps because the completion buffer arbitrated a bank, picked a row among 256 tags and updated the tag state in one cycle. The RTL was then cut from 65,339 to 51,301 logic cells and pipelined: the line selector registers a candidate row per tag group and then its choice before the bank read, the staging head sits in flops, and the decoders precompute the residue of every granularity. The line latency grew from 4 to 6 cycles, within the bound of 7. Run S3 is ``make place LEVEL=kamenz_sched`` on commit 37f603e, with the views of partition run P5.

.. code-block:: text

   place_detail: worst slack max -192.48
   place_detail: tns max -338499.38
   place_detail: cells 71570, cell area 11580.0 um2
   utilization 61.5% of 121071.6 um2
   SLVT 11.1% of cells

The worst endpoints, read with placement parasitics at SS:

.. code-block:: text

   u_decoder0.s1_granularity[0]_reg/D                      -192.48
   u_cpl_buffer.g_group[1].u_state.ready_inverted[248]_reg/D  -186.59
   u_cpl_buffer.g_group[0].u_state.ready_inverted[96]_reg/D   -184.67
   u_port2/scan_en (path delay group)                      -143.67

==========================  ===========  ===========
Figure                      S2           S3
==========================  ===========  ===========
Worst setup slack           -2,486 ps    -192 ps
Total negative slack        -11,861 ns   -338 ns
Cells after repair          85,151       71,570
Utilization                 64.9%        61.5%
==========================  ===========  ===========

The target for placement is -59 ps, so the top still misses. Three groups remain. Decoder stage 1 selects the granularity of the hit range after the eight range compares. The tag state's ready bits are set from the bank grant through a 256-row decode. The scan enable reaches the partitions' pins late under the crossing bound of one core period, which applies because scan_en carries an input delay on clk and the partitions clock part of their flops on ring_clk. The first two need another register or a narrower decode in the RTL. The third is a question for the constraints, since scan_en is static in the functional mode and is timed in the shift mode at 10 ns. Neither was tried in this run.
