Top-level gap above the keep-out
================================

Partitions 1 and 2 stand 52.2 um apart, so that the 40 x 40 um keep-out fits between them with its clearance. Above the keep-out the gap is 52.2 um wide and 95 um high. In S28, free placement filled only its upper 32 um, with steering FIFOs 2 and 3, which the placer pulled under the decoders' lanes where they come down the middle of the die. Their outputs then ran up to 150 um east along partition 2's upper edge to the request pins, which lie 60 to 68 um from each partition's west side. S28's global route had its worst congestion at the gap's mouth and partition 2's upper west corner, and the detailed router left ten of its 13 violations there, most of them on one net from a FIFO 2 gate in the gap (``_03279_``).

Runs G1 to G8 change only ``flow/kamenz_sched/floorplan.tcl`` (G8 also the top's global placement script, below), on the RTL, the synthesized netlist and the partition views of S28. The decoders' stage 2 registers (S32 to S34) came later and are not in these runs. Each is ``make -o port-views place LEVEL=kamenz_sched`` with four threads (two for G5 and G6, which ran side by side; G6 and G8 ran from a copy of the tree with a build folder of its own). ``-o port-views`` keeps make from rebuilding the partition, whose synthesis stamp predates the top's last RTL change. A trial global route of each placed database followed, with ``flow/kamenz_sched/route_trial.tcl``: the global route stage's layer adjustments, three congestion iterations, congestion allowed, and the ideal clocks routed as signals. G0 is that trial on S28's placed database. No run went on to the clock tree or to detailed routing.

Channel measure
---------------

``scripts/check_targets.py`` counted the gap as filled whenever it held the keep-out and any placement region, so an empty fence would have passed. The check now reads the cells. It takes the gap between two partitions that stand more than 12 um apart, counts standard cells and hard blockages (the keep-out) as filled and taps and fill as empty, and fails where an empty stretch at least 12 um long is wider than 12 um. It reports the widest such stretch and the cell area in the gap, because a sparse scatter of cells also passes it. ``tests/cases/targets_channel_dumps.py`` writes the cases: a gap with an empty region and a gap filled only in its upper half must fail, and a gap filled from the keep-out up must pass (``sh tests/cases/targets_cases.sh``). On S28's placed database the check gives:

.. code-block:: text

   check_targets: [channels] gap between u_port1 and u_port2: 52.22 um, cells cover 824 of 6767 um2
   check_targets: [channels] channel between u_port1 and u_port2: widest empty stretch 52.22 um over y = 40.00 to 103.41 um, limit 12 um

Fences and the global placer
----------------------------

G1 fenced steering FIFO 1 at the top of the gap, and FIFOs 2 and 3 in the band over their request pins, each in about 650 um\ :sup:`2` for a FIFO of 308 um\ :sup:`2`. Global placement stopped as it did in S4:

.. code-block:: text

   [INFO GPL-0015] Region area:                   648.752 um^2
   [INFO GPL-0017] Fixed instances area:         1566.548 um^2
   [INFO GPL-0019] Utilization:                   -46.597 %
   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened.

The global placer adds the keep-out's placement blockage to the fixed area of every region, whether or not the region holds it. With the blockage taken off in a scratch session on the same database, each region read a fixed area of 0 and a utilization of 57%. A region of several boxes is also measured by its bounding box. A fence must therefore be one box of at least about 2,300 um\ :sup:`2` for one FIFO, which is 77 um of the 30 um band, and FIFOs 2 and 3 cannot be fenced over their pins without shutting the staging FIFOs and the write muxes out of the band there. The same scratch sessions showed that the global placer takes a soft blockage as a hard one, and a soft blockage with a maximum density as a partial one.

Runs
----

=====  ==========================================  ========  ========  ============  ==============  ==========================
Run    Floorplan                                   WNS (ps)  TNS (ns)  Channel (um)  Trial overflow  Worst 20 um box
=====  ==========================================  ========  ========  ============  ==============  ==========================
G0     S28, gap free                               -50.6     -9.8      52.22         1,300           x 240, y 120: 191
G1     FIFOs 1 to 3 in 650 um2 fences              stopped   not run   not run       not run         GPL-0307 in global placement
G2     FIFO 1 in the gap, FIFO 3 in the east       -147.1    -278.0    52.22         9,550           x 240, y 160: 989
       margin
G3     FIFO 1 and staging FIFO 1 in the gap,       -66.0     -42.1     46.34         15,459          x 160, y 120: 2,361
       halos
G4     FIFO 1 in the gap, halos                    -16.4     -5.8      52.22         46,169          x 240, y 120: 2,223
G5     gap free, halos                             -178.3    -338.1    52.22         3,181           x 240, y 120: 853
G6     steering FIFOs 0 to 3 in the gap, halos     -45.9     -4.2      8.37          25,647          x 240, y 120: 3,468
G7     steering FIFOs 0 to 3 in the gap            -81.0     -26.7     9.23          23,304          x 240, y 120: 3,625
G8     FIFOs 0 to 3 by their pins, 650 um2          -55.1     -63.8     52.22         13,307          x 240, y 120: 2,718
       fences, keep-out blockage off in global
       placement
=====  ==========================================  ========  ========  ============  ==============  ==========================

Timing is ``place_detail``'s at SS with ideal clocks. The channel is the widest empty stretch of the gap from ``check_targets.py --only channels`` on the placed database, and the overflow is the trial route's total. A box is named by its lower left corner. Hold was -79.1 to -80.3 ps in every run (S28: -79.4 ps).

The steering FIFOs landed as follows (x from the 10th to the 90th percentile of each FIFO's cells, and the median y, in um). The band is y = 135 to 165 um and the gap x = 188.3 to 240.5 um below y = 135 um. The request pins of partitions 0 to 3 lie at x = 85 to 93, 171 to 179, 300 to 308 and 387 to 395 um.

=====  ====================  ====================  ====================  ====================
Run    FIFO 0                FIFO 1                FIFO 2                FIFO 3
=====  ====================  ====================  ====================  ====================
G0     85-112, 148 band      118-172, 142 band     193-214, 119 gap      217-236, 119 gap
G2     174-210, 142 band     192-209, 112 gap      384-416, 144 band     407-424, 103 margin
G3     86-113, 147 band      209-224, 105 gap      205-257, 141 band     210-253, 152 band
G4     154-192, 144 band     192-209, 113 gap      208-274, 140 band     212-274, 148 band
G5     87-112, 148 band      120-178, 141 band     192-210, 117 gap      213-235, 117 gap
G6     192-209, 71 gap       193-211, 113 gap      216-235, 71 gap       216-236, 112 gap
G7     192-209, 70 gap       193-211, 114 gap      216-235, 72 gap       216-236, 112 gap
G8     73-106, 144 band      194-234, 129 gap      288-320, 144 band     373-405, 144 band
=====  ====================  ====================  ====================  ====================

G2 fenced FIFO 1 in the whole gap above the keep-out and FIFO 3 in the east margin beside partition 3, whose request pins are 10 to 18 um from it. The free FIFOs followed the lanes rather than their pins: FIFO 2 went east beside FIFO 3 and FIFO 0 to the middle of the band, so the lanes ran the width of the band. The trial overflowed in the band and the lower half of the bank row east of the gap (x = 240 to 340 um), and the decoders' paths to FIFO 2 lost 90 ps.

G3 dropped FIFO 3's fence and added staging FIFO 1 and the halos below. The gap filled down to 12.1 um above the keep-out, but the 270 beat wires from partition 1's completion pins (x = 140 to 167 um on its upper edge) to the gap crossed the partition's upper east corner, where only M7 is free:

.. code-block:: text

   route_trial: overflow 15459 in build/runs/g3/trial/congestion.rpt
   route_trial: box x 160-180 um, y 120-140 um: overflow 2361
   route_trial: box x 160-180 um, y 160-180 um: overflow 2093
   route_trial: box x 160-180 um, y 140-160 um: overflow 1837

G4 keeps FIFO 1 alone in the gap. It gave the best placement timing, but with the gap shut to them, FIFOs 2 and 3 took the middle of the band, pushed the staging FIFOs of ports 1 and 2 sideways, and ran their outputs east through the band. The trial overflowed on every horizontal layer (M2 8,575, M4 16,551, M6 15,998), most in the band and bank 3's lower half at x = 280 to 320 um, on staging FIFO nets and repair buffers. In S28 the gap had taken the steering FIFOs' storage off the band.

G6 fences all four steering FIFOs in the gap, which then holds the lanes' ends, and fills it (widest empty stretch 8.37 um, 1,556 um\ :sup:`2` of cells). Placement timing is 4.7 ps better than S28's, with the line selector's own paths now the worst. The band keeps only the staging FIFOs and the write muxes. But all 276 request wires leave the gap through its 52 um mouth, half of them east round partition 2's upper west corner, and the trial overflowed 20 times as much as G0, most at the mouth and over partition 2's corner:

.. code-block:: text

   Total         10078199       2640720           26.20%            27 / 22 / 25647
   route_trial: box x 240-260 um, y 120-140 um: overflow 3468
   route_trial: box x 240-260 um, y 140-160 um: overflow 1130
   route_trial: box x 260-280 um, y 120-140 um: overflow 1059

G7 is G6 without the halos. The gap fills as in G6 (widest empty stretch 9.23 um), and the trial overflows by 23,304, with 3,625 in the same box at partition 2's corner. The halos account for about a tenth of G6's overflow, and the request wires from the gap for the rest. Setup at placement reads -81.0 ps, on the decoders' paths to FIFO 2's output register in the gap, whose pins are about 70 um east of it.

G8 tests fences by the pins with the placer's fault taken out of the way. It ran from a copy of the tree in which the top's global placement script takes the keep-out's placement blockage off around ``global_placement`` and puts it back after, a change that is not committed. The keep-out's rows are cut, so no cell can land there either way. FIFO 1 was fenced at the top of the gap and FIFOs 0, 2 and 3 in the band over their pins, each in 650 um\ :sup:`2`:

.. code-block:: text

   scratch: 1 hard blockages off for global placement
   [INFO GPL-0017] Fixed instances area:            0.000 um^2
   [INFO GPL-0019] Utilization:                    65.921 %
   [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.
   place_global: all checks passed

Global placement converged and every FIFO landed by its pins, with setup at -55.1 ps. The trial still overflowed ten times as much as G0, again most at the gap's mouth and partition 2's corner (4,559 in x = 220 to 260 um, y = 120 to 160 um, against 391 in G0), and the gap was left empty below FIFO 1. What crowds the mouth once the FIFOs have left the gap was not traced. A likely part is the lanes, which now run along the band from its middle to FIFO 3 near the east end, and staging FIFO 2, whose cells spread from x = 230 to 339 um.

Halos at the partitions and the banks
-------------------------------------

G3 to G6 carried two halos, each from one of S28's router violations. The global router's cells are 0.57 um high from the die's origin, so the row of cells across each partition's upper edge (y = 135.0 um) lies 84% inside the partition, and the row across each bank's lower edge (y = 165.0 um) half inside the bank. The halos close the rest of those rows where no pin is:

- M2 to M4 obstructions 0.6 um deep above each partition's upper edge outside its pin span (28.7 to 75.3 um from its west side), and along both sides of the gap from the keep-out up, except at the ring pins. In S28 a net from the gap ran east on M2 into partition 2's west side 4 um below its corner and stayed shorted there.
- Four band rows (1.08 um) cut under each pair channel's mouth and 8 um on either side, and M2 to M4 obstructions 0.6 um deep under the banks within 8 um of their pin sides. In S28 the router left M3 spacing errors at the lower edges of banks 1, 4 and 6, 1.3 to 7.5 um from their pin sides, and in S26 413 violations at bank 4's pin corner.

G5 is S28's floorplan with only these halos. Its FIFOs landed as in S28, and the trial overflow rose from 1,300 to 3,181, most at the two places that the halos narrow: the gap's mouth and partition 2's corner (x = 240 um, y = 120 um: 853 against 191) and the south mouth of pair 1's channel (x = 140 to 180 um, y = 140 to 180 um: 965 against 90). The likely cause is that the halos take capacity where the gap's wires and the write buses pass. Their gain, fewer violations in the detailed router, can only be judged by a detailed route. They are not kept.

Result
------

The gap can be filled only with the steering FIFOs, and then only all four together. Nothing else in the top has its pins near the gap below the band: partition 1 and partition 2 have only their ring pins on the sides that face it, and every other unit that was tried there (staging FIFO 1 in G3, and the tag state in S6 and S9) has a wide bus that must cross a partition's corner or the die. With the four FIFOs fenced there, the channel meets its limit and placement timing stays near S28's (-45.9 and -81.0 ps against -50.6 ps), but the trial route overflows 18 to 20 times as much as S28's placement, at the gap's mouth and over partition 2's corner, where S28's detailed router already left its shorts. Fences beside the pins of partitions 2 and 3 do not converge in the global placer as it stands (G1). With its fault worked round (G8) they placed the FIFOs by their pins, but did not clear the mouth either.

Of the floorplans tried, the free gap of S28 routes best, so the committed floorplan leaves the gap free and the channel stays open at 52.2 um. The fence of G7 is commit ca7073f, taken back by the next commit. The halos are not kept either.

What was not run
----------------

No run went beyond placement, so none of these floorplans was judged by the clock tree, by a global route with the flow's ten iterations, or by the detailed router, and the halos' effect on the router's violations is unknown. Placement timing moved by 35 ps between G6 and G7 and by 128 ps between G0 and G5, pairs that differ only by the halos and whose steering FIFOs landed alike, so differences of this size between runs are within the placer's noise. The trial routes route the ideal clocks as signals. G8's change to the global placement script is not committed, and G8 is the only run with fences by the pins. Figures that rest on the banks are estimates, because they have only a typical view.
