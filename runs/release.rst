Release 1.0 run
===============

Release 1.0 is ``make signoff THREADS=6`` (``scripts/signoff.sh``) in a fresh clone of commit 8ad98c6
whose ``build/`` is an empty folder of its own, started at 15:51 on 2026-12-27. It builds both levels
from RTL to GDS, runs ``signoff run`` on each, the flat run and the own checks, and writes the
hand-off views. Each stage runs again only when the content of its inputs changes, so the run goes on
across sessions from the stages that it has finished. Its steps ran at the lowest priority beside the
sign-off run of S49.

Partition
---------

``make gds views LEVEL=kamenz_port`` passed in 5,824 s (97 minutes). Its final netlist and DEF have
the same MD5 sums as P11's (``final.v`` fc097fb3..., ``final.def`` d6d9dae9...), and its three views
the same as P11c's, so the release's partition is P11 and its views are P11c:

.. code-block:: text

   final: SS setup WNS 2.7 ps TNS 0.0 ps, hold WNS 27.2 ps TNS 0.0 ps
   final: FF setup WNS 136.3 ps TNS 0.0 ps, hold WNS 5.9 ps TNS 0.0 ps
   view_checks: hold: 804 of 804 constraints raised, by up to 49.3 ps (req_data[33] rise: 86.0 to 135.3 ps)

Before the top's stages began, the clone was fast-forwarded to commit d755d46, which adds the ECO's
hold buffers and bank edge keep-out (S49) and the top's view checks; ``scripts/signoff.sh`` is the same
in both commits. The partition's view stages run again on it, since their scripts changed.

The first pass of ``scripts/signoff.sh`` ended after 140 minutes with six failed steps. The partition's
steps passed: its sign-off (``SIGNOFF PASS kamenz_port: 29 passed``, 725 s), its own targets, its scan
flush, and on the RTL the four-state runs and ``scripts/rtl_mutants.py``. The top's layout failed in
global placement, 191 s in, because its constraints named the partition's ports (``port 'req_ready'
not found`` and 16 more). ``make signoff`` exports the partition's default SDC to the script, and the
Makefile's ``SDC ?=`` kept it for the top. Every later top step failed for want of the layout. The
script and ``scripts/ci.sh`` now name each level's SDC (commit 729fd66), and the run was started again
on that commit; the stages it had finished, whose inputs did not change, were not run again.

Top
---

On the second pass the top ran from synthesis on P11c's views (S42 was built on earlier ones). Figures of
its stages, read from their logs (placement on the placement estimate with ideal clocks, the tree
and the global route on the tree's and the route's estimates):

=========================  ==========================  ==========================
Stage                      Release (P11c's views)      S42 (earlier views)
=========================  ==========================  ==========================
Detailed placement         -18.5 ps, TNS -0.11 ns      -16.3 ps, TNS -0.05 ns
Clock tree, after repair   -31.3 ps setup, -79.0 ps    -36.3 ps setup, -93.1 ps
                           hold at SS, -86.6 ps at FF  hold at SS, -102.2 ps at FF
Global route, repaired     -118.0 ps setup at SS,      -19.7 ps setup at SS,
                           hold -13.2 ps at FF,        hold -16.8 ps at FF,
                           overflow 0                  overflow 0
=========================  ==========================  ==========================

At the global route the release's top reads about 100 ps of setup worse than S42, so ``make
signoff`` does not rebuild the top to S42's state. The worst paths of both run from port 3's staging
head (``u_cpl_buffer.g_port[3].u_stage.head_banks[0]_reg``, at the east end of the band) to the west
end: in S42 into bank 0's write pins (-19.7 ps), in the release into seven of port 0's head gate copies
(``u_head_gate.u_icg_copy30`` and six more, -110.4 to -118.0 ps), through four nets of 27 to 48 fF
that carry 44 to 61 ps of wire delay each. Both global routes' setup repairs end near each other
(release -15.5 ps, S42 -5.8 ps); the hold repair (561 buffers; S42 2,246), its legalization (cells
moved up to 40.7 um; S42 38.1 um) and the route of the repaired nets then take the release to -118.0
ps and S42 to -19.7 ps. Which nets that route lengthens is not traced net by net.

Third to fifth passes
---------------------

The run went on in the same build folder with ``make signoff THREADS=12`` (the stages' stamps hold
their inputs' content, not the thread count): the partition and the top up to the global route ran on
six threads, the top's detailed route and every later stage on twelve. The clone was fast-forwarded
before each pass; only the top's ECO scripts changed between them.

- Third pass (commit 552558e, documents only since 729fd66): the partition's stages were up to date and
  its sign-off passed again (``SIGNOFF PASS kamenz_port: 29 passed``, 540 s). The top's detailed route
  ended with 0 violations in about 43 minutes. The extraction of the routed layout read setup -70.7 ps
  (TNS -0.80 ns) at SS, hold +1.4 ps at SS and -17.4 ps at FF. The ECO's setup repair then stopped
  with ``[ERROR GRT-0703] No segment was found in the routing that connects to the pin position.``
  after 107 iterations, so the top's layout step failed after 3,369 s and every later top step failed
  for want of it.
- Probes on that routed layout (the ECO's script up to its setup repair, with the extraction of the
  stage read back): with ``-verbose`` the repair stopped again with GRT-0703 at -41.2 ps, no buffer
  removed (A); with ``-skip_buffer_removal`` it ran to its end at -49.8 ps, TNS -0.24 ns, 11 endpoints
  (B, and again in C, the same moves). After B's repair the eight failing endpoints are all bank 0's
  write data pins (``wd_in[110]`` to ``wd_in[125]``), from port 3's ``head_banks[0]``. On that path the
  launch clock reaches port 3's register at 598.7 ps and bank 0's clock pin at 512.8 ps, 86 ps
  earlier, and the data crosses the band through ten buffers from 1,070 to 1,489 ps. Bank 0's read
  outputs had 523.9 ps of setup slack. One BUFx2 in front of bank 0's clock pin took its inputs to
  +29.9 ps and the layout to +0.1 ps at SS, and the hold repair after it to +16.7 / +5.2 ps at SS / FF
  (D). All probe figures are the ECO's own estimate.
- Fourth pass (commit e38b5c3): the ECO's setup repair runs with ``-skip_buffer_removal``. Stopped
  during the ECO's detailed route, once probe D had shown the bank skew.
- Fifth pass (commit 722bc9b): the ECO puts the bank delay in (``flow/kamenz_sched/eco_skew.tcl``).
  The partition's sign-off passed again (512 s). The ECO added 525 cells, one of them the bank's delay
  buffer, and its route ended with 0 violations; the top's layout step passed in 2,431 s.

Fifth pass, the top's result
----------------------------

The ECO's own estimate, then the finishing stage on the extraction of the repaired layout
(``build/kamenz_sched/finish.log``):

.. code-block:: text

   eco_setup: SS setup WNS -49.8 ps TNS -235.0 ps, hold WNS 1.4 ps TNS 0.0 ps
   eco_skew: u_cpl_buffer.g_bank[0].u_bank.u_macro inputs -49.8 ps, outputs 523.9 ps, input hold -7.9 ps; 1 delay buffers, then inputs 29.9 ps, outputs 435.5 ps, input hold -46.0 ps
   eco_hold: SS setup WNS 0.1 ps TNS 0.0 ps, hold WNS 16.7 ps TNS 0.0 ps
   eco_hold: FF setup WNS 338.9 ps TNS 0.0 ps, hold WNS 5.2 ps TNS 0.0 ps
   final: SS setup WNS -1.8 ps TNS -1.8 ps, hold WNS 15.7 ps TNS 0.0 ps
   final: FF setup WNS 335.4 ps TNS 0.0 ps, hold WNS -3.0 ps TNS -5.5 ps
   finish: worst clock pin slew 150.9 ps at u_cpl_buffer.g_bank[0].u_bank.u_macro/clk, over both corners
   finish: cells 80542, cell area 12581.0 um2
   finish: utilization 58.2% of 129250.6 um2
   finish: SLVT 5.3% of cells

``signoff run signoff/kamenz_sched.toml -j 12`` on that layout (``build/signoff_steps/top_signoff.log``,
7,948 s):

.. code-block:: text

   FAIL  slack        50 of 54 items passed, 2724 s
           fail setup/func/SS: -0.00183 ns (at least 0), u_cpl_buffer.g_port[3].u_stage.head_waited_reg/QN to u_cpl_buffer.g_bank[2].u_bank.u_macro/wd_in[180]; 1 of 32091 endpoints miss, by 0.00183 ns in all
           fail hold/func/FF: -0.003038 ns (at least 0), u_cpl_buffer.g_port[0].u_stage.head_data_inverted[230]_reg/QN to u_cpl_buffer.g_bank[0].u_bank.u_macro/wd_in[230]; 2 of 31100 endpoints miss, by 0.005456 ns in all
   FAIL  record       18 of 19 items passed, 0 s
           fail cell_area_um2: 12581, recorded as 12846 (within 257)
   SIGNOFF FAIL kamenz_sched (not signed off): 27 passed; failed: slack, record; open: mutants; not applicable: frozen, antenna, rebuilt, faults

Every other check passes: lvs, drc, routing (no router violation), electrical, clocks (24 of 24; its
figures: clock-pin slew 37.6 ps at TT, port skew 100.3 ps, clock skew 170.9 ps), IR drop 1.83% (12.8 mV at partition 1), power 213.2 mW with the partitions' own runs,
crossings, gatesim, equiv, levels and goals. The same hold miss stands in the shift and capture modes.

What the three misses come from:

- Setup -1.8 ps at bank 2: the ECO's setup repair had stopped on bank 0's miss, so the paths next to it
  were left at the estimate's +0.1 ps, and the extraction after the route read 1.9 ps less.
- Hold -3.0 ps at FF at bank 0's write pins: the bank's delay moved its clock 88 ps later, and the hold
  repair after it reached +5.2 ps at FF on the estimate (RSZ-0064 at a completion group's register),
  8.2 ps more than the extraction gave at ``wd_in[230]``.
- Clock-pin slew 150.9 ps at bank 0 (the finishing stage's figure at SS; sign-off's clock slew check
  judges the registers' clock pins): the delay buffer, a BUFx2, stood at the bank's clock pin, which is
  25 fF, in place of the BUFx6f that drove it before.
- Record: the release's top has 12,581 um2 of cells against S49's recorded 12,846 um2 (2.1% less, over
  the 2% band); the record is renewed only by a run that signs off.

The ECO after the release (commit 4e2863b) puts the bank delays in front of the input of the bank clock
pin's own BUFx6f, at a 10 ps margin and up to six BUFx2, and repairs setup again after them. On the
same routed layout (probe E, the ECO's estimate) that gave four delay buffers (two at bank 0, one each
at banks 4 and 7), setup +9.3 ps at SS, hold +16.7 / +5.2 ps at SS / FF and bank clock pins of 43 to
49 ps of slew. It has not been routed. In the same session, the slack read directly after the skew
showed one endpoint at -1,163.6 ps at SS (-953.5 ps at FF) that no path report held and the next
setup repair cleared; it is not traced.

Flat timing of the release
--------------------------

``make flat`` (``scripts/flat_timing.py``, two sessions at a time, 1,382 s) on the final netlists and
extractions of S50 and P11 (``build/flat/report.txt``):

.. code-block:: text

   mode     corner  setup   hold  setup TNS  setup ends  hold ends  unannotated  time (s)  session
   func     SS      -1.8    15.7  -1.8       1           0          0            274       done
   func     TT      223.2   7.1   0.0        0           0          0            262       done
   func     FF      293.3   -3.0  0.0        0           2          0            255       done
   shift    SS      828.2   15.7  0.0        0           0          0            250       done
   shift    TT      938.9   7.1   0.0        0           0          0            248       done
   shift    FF      1001.1  -3.0  0.0        0           2          0            239       done
   capture  SS      828.2   15.7  0.0        0           0          0            296       done
   capture  TT      938.9   7.1   0.0        0           0          0            313       done
   capture  FF      1001.1  -3.0  0.0        0           2          0            315       done

   Boundary ports: 56352 lines (port, placement, mode, corner, check) in boundary.csv, 0 with negative flat slack, 21517 over the top's share, 3 over the partition's share, 264 constant, 0 unmatched.
   FLAT TIMING FAIL

The run fails on the top's own two misses, the same endpoints and figures as the top's sign-off: no
boundary path has negative slack. The worst boundary lines by port group, read from
``build/flat/boundary.csv``:

.. code-block:: text

   check  slack (ps)  port              copy     mode  corner  group
   hold       10.4    cpl_tag[9]        u_port1  func  FF      req_ready queues_empty credits_loaded cpl_*
   hold       22.4    ll_rsp_data[125]  u_port0  func  FF      ll_rsp_valid ll_rsp_data*
   hold       23.7    ll_crd_rwd        u_port0  func  FF      ll_crd_req ll_crd_rwd
   hold       28.5    req_data[10]      u_port0  func  FF      req_valid req_data*
   hold       55.4    ll_req_data[6]    u_port2  func  FF      ll_req_valid ll_req_data*
   hold       57.9    ring_in_data[13]  u_port2  func  FF      ring_in_valid ring_in_data* port_id*
   hold       59.3    scan_in[0]        u_port0  func  FF      scan_in[0]
   setup     103.7    req_ready         u_port0  func  SS      req_ready queues_empty credits_loaded cpl_*

21,517 boundary lines use more than the top's share of their budget (S49: 14,947), and 3 more than the
partition's; the run reports the split and does not fail on it.

Hand-off of the release
-----------------------

``make handoff`` began on S50 and P11 after the flat run. The partition's views and SDC stages were
up to date. The top's SS view took about 20 minutes, most of it in its view checks:

.. code-block:: text

   handoff_views: SS setup -1.8 ps, hold 15.7 ps
   handoff_views: SS mean clk arrival 530.2 ps
   handoff_views: SS mean ring_clk arrival 397.9 ps
   view_checks: SS timed 5180 input checks with clock pin slews {} ps, wrote build/kamenz_sched/kamenz_sched_SS_checks.tsv
   view_checks: hold: 2592 of 2592 constraints raised, by up to 49.4 ps (test_mode rise: 372.2 to 421.6 ps); 4 without a timed path kept
   view_checks: setup: 2588 of 2588 constraints raised, by up to 41.5 ps (scan_in[0] fall: -141.1 to -99.6 ps); 4 without a timed path kept

The TT view followed in about 21 minutes (hold checks raised by up to 38.9 ps, setup by up to 33.6 ps,
both at ``scan_in[0]``). The FF view was being written when the session ended, which stopped the run.
The stages that finished are stamped, so ``make handoff`` in the same build folder goes on from the FF
view. The release's
hand-off folder and manifest have therefore not been written yet, and the hand-off views that this
repository's documents describe still come from S28 and P8.

