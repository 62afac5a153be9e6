Top-level placement: registered staging head and ready set
==========================================================

Run S3 missed the placement bar of -59 ps by 133 ps. A report of every failing endpoint of S3 with the test pins held showed four families: the decoder's stage 1 (-192 ps, 14 endpoints), the tag state's ready set (-187 ps, 986), the bank write data (-182 ps, 172) and the steering FIFO entries (-146 ps, 1,077). With the test pins free, as the flow reads the SDC, a further 1,100 endpoints failed on paths from ``test_mode`` through the reset bypass, and four from ``scan_en`` into the partitions' ``ring_clk`` flops under the crossing bound.

The changes, in the order they were made:

- Decoder stage 1 picks the lowest hit range as a one-hot and selects the granule bits, their low residue, the odd-granularity flag and the ways code of that range by AND-OR. Each range's selection comes from its own static granularity in parallel with the address compare, so stage 2 starts from the granule and the residue.
- The staging FIFO keeps its head in registers of its own, with three store slots behind it (four beats, as before). The banks' write data then comes from flops, the select of the head's input depends only on the count, and the late pop reaches only the clock gate.
- The tag state registers the written row and sets it ready one cycle after the bank write. The line latency grows from 6 to 7 cycles, which is the limit.
- In the flow, the SDC's functional mode drops the setup of ``scan_en`` and ``test_mode``, which are static there and timed in the shift and capture modes at 10 ns. Sign-off holds both at 0 as before.

Fences were tried and dropped. Four fences in the band above the partitions, one for each port's staging FIFO, stopped global placement in S4:

.. code-block:: text

   [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.
   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum

The placer counted 1,567 um2 of fixed area in each 1,380 um2 fence, with only taps there, and never converged. S5 fenced the tag state in the gap above the keep-out and stopped at ``check_placement`` because two endcaps straddled the fence's top edge (DPL-0033); the fence was snapped to whole rows. S6, on the RTL before the ready set was registered, was stopped after legalization at -914 ps: the grant crossed the die into the fenced tag state. S7 left the gap free and met the bar, but holding ``test_mode`` by case analysis kept it out of ``repair_design``, so its net and the reset bypass had slews up to 2,104 ps. S8 frees both test controls, drops only their setup, and buffers them.

.. code-block:: text

   place_detail: worst slack max -7.27
   place_detail: tns max -49.67
   place_detail: worst slack min 12.22
   place_detail: cells 69983, cell area 11038.0 um2
   utilization 61.0% of 121071.6 um2
   SLVT 9.8% of cells

==========================  ===========  ===========
Figure                      S3           S8
==========================  ===========  ===========
Worst setup slack           -192 ps      -7.3 ps
Total negative slack        -338 ns      -0.05 ns
Worst hold slack            +11.5 ps     +12.2 ps
Cells after repair          71,570       69,983
Logic cells in synthesis    51,301       53,117
Utilization                 61.5%        61.0%
SLVT share                  11.1%        9.8%
==========================  ===========  ===========

The logic cells are those that ``signoff run --only size`` counts, at most 54,000. The head registers first cost 3,052 cells, because each head bit took an inverter after the flop and a mux of four levels. Storing the head inverted and selecting it by a one-hot AND-OR brought the staging FIFO from 2,848 to 2,307 cells.

The staging FIFOs now stand in the band above their own partitions, as the specification places them. The gap above the keep-out stays empty in S8, which leaves a 52 um plain channel there. S9 tried once more to fill it, on the RTL and SDC of S8, with the tag state and the line selector fenced in the gap (3,293 registers), and the placer could not close it:

.. code-block:: text

   place_detail: worst slack max -678.79
   place_detail: tns max -910553.94
   place_detail: cells 76109, cell area 11921.7 um2

The worst endpoints were the selector's candidate rows, whose ready bits, grants and read address then cross from the gap to every bank pair. With the staging FIFOs in S3, the tag state in S6 and the tag state and selector in S9, three fences of the gap have missed timing, so the channel stays open with its width and cause. S9 ran from a copy of the floorplan script with the fence added, outside the make flow, in its own build folder. The top's global route has not been run, and the figures rest on the placement views of the partition and on typical-only SRAM views, so they are estimates.
