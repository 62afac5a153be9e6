Partition views: input checks from the partition's own paths
=============================================================

Flat timing of S46 and P11 (``scripts/flat_timing.py``, run flat_s46) failed hold at FF by -16.7 ps at
42 endpoints, from the steering FIFOs into the partitions' queue SRAM write pins, while the top's own
timing on the partition views read +7.1 ps there. The views are written by ``write_timing_model``, one
corner in a session of its own, from an SDC whose driving cell leaves the clock ports undriven
(``flow/final_views.tcl``). This note traces the difference and describes the stage that now corrects
it. Every figure here is read on P11's routed layout and extracted SPEF with the view's SDC, unless a
run of the top is named.

What the model leaves out
-------------------------

On flat_s46's worst path (``u_port3/req_data[16]`` to ``g_way[1].u_way.u_sram.u_macro/wdata_in[16]``
at FF), the partition's clock takes 205.9 ps from its clock pin to the SRAM's write clock, and the
data 118.1 ps from the pin to the write data pin. With the SRAM's 50 ps hold time, the pin needs its
data 137.8 ps after the clock at the partition's clock pin, before uncertainty. The FF view asked
107.4 ps.

Probes at FF in sessions of their own (scripts by hand, not committed):

- The partition alone with the view's SDC, the clock pin undriven: the capture latency is 197.4 ps and
  the data delay from the pin 115.5 ps, so the check asks 131.9 ps. The model is 24.5 ps short: the
  delay of the input's driving cell (8.6 ps) and of the first cell behind the pin (``hold9360``,
  16.2 ps) together come to 24.8 ps.
- A model written from the SDC with no ``set_driving_cell`` at all asked 117.4 ps, where that
  session's check asks 132.8 ps: 15.4 ps short, the first cell's delay with an undriven input.
- The top's tree gives the partition's clock pins a slew of 62.5, 42.3 and 31.8 ps on ``clk`` and
  26.8, 18.5 and 14.3 ps on ``ring_clk`` at SS, TT and FF (S46, flow's extraction, worst of the four
  copies). With 31.8 ps on the clock pin, the capture latency is 203.5 ps and the check asks
  138.0 ps, 0.2 ps from flat timing's 137.8 ps.

So ``write_timing_model`` drops at least the input's first stage from each input check, and no SDC
setting of the model's session restores it. Writing each corner in its own session, and leaving the
clock ports undriven, were already in place and do not touch this.

The correction
--------------

``flow/view_checks.tcl`` runs in the view's session once the model is written. It drives the clock
pins with the top's slew above, times every input, rise and fall, on its eight worst endpoints, and
writes the constraint that each path asks of the pin: hold L + h - D and setup D + s - L, with D the
delay from the first pin inside the partition to the endpoint, L the capture latency from the clock
pin and h and s the endpoint's hold and setup times. ``flow/view_checks.py`` writes into the view the
larger of that and the model's constraint, for every setup and hold arc of an input, and fails on a
timed check that the view has no arc for. ``tests/cases/view_checks_cases.sh`` runs it on a good and a
bad input in CI.

Raise on P11's views (``make views`` stage ``final_views`` of commit 42c3307, run by hand on P11's
routed layout into a folder of its own; the largest and mean raise by port group):

======  ====================================  ==========  ==========  ===========
Corner  Group                                 Hold, max   Hold, mean  Setup, max
======  ====================================  ==========  ==========  ===========
SS      req_valid req_data*                   +99.6       +62.3       +19.6
SS      ll_rsp_valid ll_rsp_data*             +55.8       +42.5       +7.2
SS      ll_crd_req ll_crd_rwd                 +41.9       +41.4       +0.2
SS      ring_in_valid ring_in_data* port_id*  +27.3       +23.9       +17.1
SS      scan_in                               +35.5       +28.3       +8.4
TT      req_valid req_data*                   +66.8       +41.9       +17.1
TT      ll_rsp_valid ll_rsp_data*             +36.9       +28.0       +7.5
FF      req_valid req_data*                   +49.3       +31.0       +15.3
FF      ll_rsp_valid ll_rsp_data*             +27.0       +20.6       +6.9
FF      ll_crd_req ll_crd_rwd                 +20.5       +20.5       +4.1
FF      ring_in_valid ring_in_data* port_id*  +14.0       +12.1       +10.8
FF      scan_in                               +18.2       +14.4       +8.6
======  ====================================  ==========  ==========  ===========

All 804 hold constraints rose at each corner; 719 to 771 of 804 setup constraints rose. The inputs held
by case analysis in the functional SDC (scan_en, test_mode) have no timed path and keep the model's
arcs, as do the resets, whose setup is a path delay. The abstract LEF and the pin order come out equal
to P11's. The hold figures rest on the queue SRAMs' typical-only view, so they are estimates.

Those views are called P11c from here on. On S42's routed layout they read hold -43.6 ps at FF
(``ll3_crd_req`` into ``u_port3``), where P11's views read -24.4 ps.

Checked against flat timing
---------------------------

A flat session of S46 and P11 at FF (``flow/flat_timing.tcl`` with path reports added by hand) and a
top session of S46 on P11c's FF view give, for ``u_port0/ll_rsp_data[124]`` (falling data):

- Flat: the partition's clock takes 185.9 ps from its pin to ``u_response.beat_data[124]_reg``, the
  data 67.2 ps from the pin, and the register's hold time is 5.2 ps, so the pin needs 123.9 ps. P11c's
  view asks 120.7 ps, P11's asked 101.0 ps.
- The top's slack through that pin still reads about 22 ps under flat timing with P11c (12.9 ps
  against 34.7 ps), for two reasons that lie outside the view. The link layers' input delays count
  from the mean clock arrival of all ``clk`` registers (``at_mean_arrival``): flat timing counts the
  partitions' registers into that mean, and its reference register arrives at 339.6 ps, where the
  top's own timing, whose partitions are views without registers, takes one at 322.1 ps. And the
  view's clock pin is a lumped load, so the last top-level clock buffer before it reads 25.9 ps where
  it reads 20.1 ps into the partition's extracted net.

On P11's views, the top's slack at the link layers' inputs came within 4 ps of flat timing's only
because the view's 19 to 23 ps shortfall offset these two. The top's own timing on P11c is therefore
the stricter of the two at those inputs.

Open: the clock pin slews are those of S46 and stand in the script as figures; a top whose tree
changes the slew at the partition's clock pins needs them measured again.
