# kamenz-sched

kamenz-sched is the CXL.mem request issue scheduler of one I/O quadrant of a server processor. It takes up to two requests per cycle from the home agent, decodes the interleave map (1 to 16 ways, 3-, 6- and 12-way sets included) to one of four x4 root ports and a way behind its switch, queues each request by port and way, and issues one request per cycle to each root port's link layer, oldest ready first, within per-way outstanding limits that the devices' DevLoad throttles. A read never passes an older write to its line. Read data returns as 32-byte beats into a completion buffer of eight banks indexed by host tag and leaves as 64-byte lines on one 530-bit channel.

The block is built in ASAP7 at 850 MHz as one top level, `kamenz_sched`, around four placements of one hardened partition, `kamenz_port` (`WAYS` = 4). Its RTL is hand-written Verilog, and the flow is the project's own Yosys and OpenROAD Tcl, driven by make. Both levels are on the RTL of commit 7a34365. The partition is P14, on the power grid of commit 2923313 with the vias of its SRAM straps re-formed (commit ed8c1fd), and it signs off (SIGNOFF PASS, run signoff_p14 on commit f62bfbb, IR drop 0.26% against 0.8%, its DRC on 36 windows of which two hold 98 of those vias). No top on P14 is finished: S54, from an empty build folder on P14's views (commit f62bfbb), repeats S53 through its global route and was in its detailed route at this file's commit; its ECO passes, sign-off and flat timing have not run. The last finished top is S53, on P13, the partition before it (`make gds LEVEL=kamenz_sched THREADS=14`, begun on commit 8cc1bf7 from the placement of S52, the run before it, and finished with two ECO passes, the second of commit aa9cf87). It routes with no violation and reads, on the flow's own extraction, setup +7.7 ps at SS and hold -7.7 ps at FF at one bank's read address. Its sign-off (run so_s53 on commit 1a41b2a) ends SIGNOFF FAIL with 25 checks passed, IR drop among them (0.98% on `VDD` and 0.96% on `VSS` against 2.2%, where S51 read 4.11%), levels, routing, LVS and power, and fails four: slack (hold -7.7 ps at FF there), electrical (7 clock leaf buffer inputs over the slew limit), clocks (port skew at the same steering FIFO register as S51, 133.9 ps late against 58.8 ps) and DRC (M4.W.3 at the vias of the partition's SRAM straps, which P13's own run cannot show, since it draws the SRAM's pins). Flat timing of S53 and P13 fails hold at FF by 10.3 ps at 137 endpoints behind the partitions' completion outputs, which the partition's views hide (below). A third ECO pass with three more repairs (commit 1f97b85) was run on S53 as S53c: it routes clean and reads setup +4.8 ps at SS and hold +2.5 ps at FF on the flow's extraction with no slew miss, and flat timing misses hold by 0.6 ps at one endpoint; `signoff run --only slack,electrical,clocks` on it (run s53c_timing, not a sign-off) passes slack (setup +4.8 ps at SS, hold +2.5 ps at FF) and electrical, its clocks check did not finish, and no full sign-off has judged it. S51, on P12 and the old grids, is the last top whose slack passed sign-off (so_s51 on commit f16e366). Figures in this file come from the runs named beside them.

<img src="doc/images/kamenz_sched_routed.png" alt="Routed top level, M6 to M9 hidden (run S53)" width="480">

The routed top level of run S53 after its second ECO pass (M6 to M9 hidden): the four partitions along the south edge, the keep-out between partitions 1 and 2, the band of staging FIFOs and bank write muxes above them, the eight completion banks in one row, and the home-agent logic, tag state, line selector and completion register in the north strip.

## Targets and results

Timing is at SS (0.63 V, 100 C) with 5% OCV unless a corner is named. Both SRAM macros have only a typical view, so every timing, power and IR figure that rests on them is an estimate. The bench, coverage and size figures of the top's sign-off run so_s53 are on the RTL of commit 7a34365 with the bench of commit 5dc5a1b.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Request latency, home agent to root port, uncontended | at most 7 cycles | 7 | bench, so_s53 |
| Last beat to line out, uncontended | at most 7 cycles | 7 | bench, so_s53 |
| Issue rate, one way and all ways preloaded | at least 990 per 1,000 cycles | 1,000 | bench `issue_one_way`, `issue_all_ways`, so_s53 |
| Lines out, four response inputs at full rate | at least 990 per 1,000 cycles | 998 at the default seed; 996 to 1,000 at seeds 0 to 30 (CI on commit 64c39f9); `one_group` passes at seeds 0 to 30 | bench `workload`, so_s53; `scripts/bench_seeds.sh` (in CI) |
| Coverage of RTL lines and branches | at least 90% | 99.5% of lines and 99.3% of branches | so_s53 |
| Mutants caught, top level | 26 of 30, 14 of 20 in control | 29 of 30 and 20 of 20 in control (the survivor is a clock gate's test enable, which no functional run reaches) | so_s53 |
| Mutants caught, partition | 26 of 30, 14 of 20 in control | passes with the bench of commit 5dc5a1b (signoff_p14); 30 of 30 and 20 of 20 in so_port_mut15 on the same bench | signoff_p14, so_port_mut15 |
| Cells, partition and top | 108,000 at the top (twice its planned size) | 26,233 and 54,085 logic cells (59,550 cells in the top's synthesis; 159,017 in both levels) | signoff_p14, so_s53 |
| Outline | 130,832 um2 top, 10,029 um2 partition | partition 77.328 x 129.600 um (10,022 um2), top 428.760 x 305.100 um (130,815 um2) | P14, S53 |
| Partition utilization, SLVT share, clock tree and clock slew | 54% at the floorplan; at most 35% SLVT | 54.4% at the floorplan (65.5% routed), 7.5% SLVT; `scripts/check_targets.py --level kamenz_port` passes 4 of 4 | P14 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed: slack (setup +3.4 ps at SS, hold +6.1 ps at FF), IR drop 0.26% on `VDD` and 0.24% on `VSS` fed at the top's 360 M7 strap crossings of each rail, DRC (no marker beyond the stock rules on 36 of 104 windows, two of which hold 98 of the SRAM strap vias; with P13's vias the same windows pass too, since the partition's DRC draws the SRAM's pins, with which P13's pads merge, and with commit 2fa0072's they fail M4.AUX.3), LVS, clocks, gatesim, mutants, power 31.3 mW at TT (an estimate) | signoff_p14 on commit f62bfbb |
| Partition scan shift | every chain flushed | both chains flushed (4,738 flops) on P14's final netlist by `scripts/scan_shift.sh kamenz_port` | P14 |
| Port budgets | one set for all four placements, the same in the partition's SDC and sign-off entries | `scripts/check_budgets.py` passes (in CI) | check_budgets |
| Top setup at placement | WNS no worse than -59 ps | -7.5 ps with ideal clocks, 69,991 cells after the placement's repair | S52 (S53 starts from its placement) |
| Top clock tree | balanced, hold repaired | after the tree: setup -24.7 ps, hold -15.4 ps at SS and -16.5 ps at FF, 690 tree buffers, the gap between partitions 1 and 2 on a tap of its own (843 sinks); `check_targets.py` on the finished layout: `clk` insertion 569.1 to 849.6 ps at SS, worst clock-pin slew 70.9 ps at a register; 7 leaf buffer inputs of the band's east tap over the 320 ps slew limit (338.1 ps at FF). The ECO holds the port registers within -39.4 to +23.4 ps of the mean at SS and -39.9 to +24.8 ps at FF on its own estimate (limit 58.8 ps) | S53 |
| Top global route | no overflow | overflow 199 in the first pass and 0 after repair; after repair, on the route's parasitics, setup -60.5 ps (TNS -1.07 ns), hold -19.5 ps at FF, 52 slew misses at SS | S53 |
| Top detailed route | no violations | the router left 2 markers (54 min on fourteen threads), the first ECO pass's route 1 against its own keep-out, which the router's checker no longer finds once the keep-out is removed (`eco_route_check`), and the second pass's route none; sign-off: routing (0 violations, 0 opens, 0 shorts) passes, DRC fails on rule M4.W.3 inside the partitions (Open items) | S53, so_s53 |
| Top timing after the ECO, flow's extraction | setup and hold met, no slew miss | setup +7.7 ps at SS, hold +15.7 ps at SS and -7.7 ps at FF (bank 3's `addr_in[1]`, and -2.7 ps at bank 1's), 7 clock slew misses (above), 85,300 cells (58.5%), 602 cells added by the first ECO pass and 61 by the second. S53c's third pass (commit 1f97b85): setup +4.8 ps at SS, hold +15.7 ps at SS and +2.5 ps at FF, no slew miss, 85,603 cells (58.6%), 303 cells added | S53, S53c |
| Top's own targets | plain channels at most 12 um, keep-out 40 x 40 um empty, SLVT at most 35%, clock tree and slew, IR share | 6 of 7 pass on S53 (keep-out layout and GDS empty, SLVT 5.0%, clock tree, clock slew, IR share); `channels` fails: above the keep-out, between partitions 1 and 2, an empty stretch 20.83 um wide over y = 40.00 to 52.11 um (S51: 18.35 um), not traced; the channels between partitions 0 and 1 and 2 and 3 are 9.07 um. `ir_share`: passes on so_s53 (partition 0.26% and top 0.98%, 1.24% of the 3% per rail); `scripts/check_targets.py --only ir_share --top-report build/signoff/so_s53/report.json` | S53 |
| Top scan shift | every chain flushed | all 10 chains flushed on the final netlists of S53 and P13 by `scripts/scan_shift.sh kamenz_sched` (longest chains 12,464 flops on `clk` and 1,042 on `ring_clk`) | S53, P13 |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 25 checks passed: IR drop 0.975% on `VDD` and 0.961% on `VSS` against 2.2%, fed at 76 and 65 points on the M9 stripes, worst at bank 1; levels; routing (0 violations); LVS; power 213.9 mW at TT (an estimate); bench (7 and 7 cycles, 1,000 issues and 998 lines per 1,000 cycles); coverage 99.52% and 99.29%; mutants 29 of 30 and 20 of 20; crossings, gatesim, equiv, grid, sdc, constrained and goals. Failed: slack, hold -7.7 ps at FF at bank 3's `addr_in[1]`, 2 of 31,087 endpoints (setup +7.7 ps at SS); electrical, 6 to 7 clock leaf buffer inputs up to 338.1 ps at FF against 320 ps; clocks, port skew at `g_steer[2].u_fifo.entries[2][50]_reg`, 133.9 ps after the mean at SS; DRC, 488 edges of M4.W.3 in 267 of 1,333 sampled windows. The run took 2 h 37 min on 13 cores and wrote S53's figures to `runs/signoff.csv`; its four failures are now rows of `signoff/pending` | so_s53 on commit 1a41b2a |
| Flat timing, both levels | every mode and corner positive, every boundary port within its budget | FLAT TIMING FAIL: setup +3.4 ps (func SS), hold -10.3 ps at FF in every mode, 137 hold endpoints: the top's staging registers behind the partitions' `cpl_data`, which the top reads 34 ps better than flat timing does at FF (runs/ "Flat timing of S53 and P13"); 56,352 boundary port lines, 165 with negative flat slack, 17,958 over the top's share of a budget and none over the partition's | `scripts/flat_timing.py` on S53 and P13, commit 1a41b2a |
| Hand-off views | GDS, LEF, Liberty and SPEF at SS, TT and FF, netlists, SDC by mode, pin orders, manifest | not written from P13 and S53; the last complete set, 28 files, came from S28 and P8 (runs/ "Hand-off views and flat timing on S28 and P8") | open |
| Release | `make signoff` from an empty build folder rebuilds both levels, signs them off, and runs the flat run, own checks and hand-off | not run on the mended RTL; release 1.0 (commit 722bc9b, RTL before the mends) ended with the top SIGNOFF FAIL on slack and record (runs/ "Release 1.0 run") | open |

## Status

The RTL of commit 7a34365 mends four faults, each shown by a bench test that fails on the RTL before it and passes on it: `six_ways` (`scripts/bench_ways.sh`, the top and bench built with `WAYS` = 6), a write behind a run of reads in `issue_one_way`, a read held for the write head in `credits_limits`, a `STATUS` read at the third ring clock edge after a ring reset in `ring_reset`, and `decode` on the netlist that `read_slang` elaborates (`scripts/bench_slang.sh`). The top's synthesis takes the partition's black box from its RTL ports and asserts `WAYS` = 4 on all four, and the partition's bench reads `tb/kamenz_sched_port.v`, a copy of the top without the `WAYS` pass-through, because the partition's netlists have no parameter. With the decoder's functions `automatic`, `signoff` judges the top's mutants. Both IR runs are fed at their real supply points: the partition's at the 360 M7 strap crossings of each rail, the top's at points no more than 50 um apart on its M9 stripes (`scripts/ir_sources.tcl`, checked against the build by `make ir-sources`).

P14, the partition (`make gds views` from an empty build folder with the flow of commit ed8c1fd), repeats P13 stage for stage up to its ECO stage, routes clean and reads setup +3.4 ps at SS and hold +6.1 ps at FF with 38,076 cells, and its sign-off passes every check. Its ECO stage re-forms the 2,464 vias that join each queue SRAM grid's M5 straps to the SRAM's M4 supply bars with one row of cuts and an M4 pad 0.216 by 0.072 um on the bar's lower edge, three times M4's minimum width (runs/ "Partition P14: SRAM strap vias of one row"). Its grid straps each queue SRAM's M4 supply bars on M5 at 1.08 um and runs its M6 supply pins to the outline, so that the top's M7 straps at its edges meet them, and the top now straps each partition on M7 at 5.4 um instead of 10.8 um. Fed at those 360 crossings of each rail, its IR drop is 0.26% on `VDD` and 0.24% on `VSS` against 0.8%, where P12 read 2.06% on the old grids (runs/ "Power grid for the shared IR limit").

The top's grid now has its M8 and M9 stripes 7.2 um apart instead of 21.6 um. On the old grid, fed at the same supply points, S51 read 4.11%; an own estimate with OpenROAD's `analyze_power_grid` on a trial placement (commit 2923313) put the new grid at about 1.5%, and S53's sign-off reads 0.98% on it. The ECO also hangs a port register that comes over 40 ps late on the nearest leaf clock net near the mean, and moves it to such a net under a copy of its clock gate where none lies within 25 um (commit 2269ec5, not yet run on a layout); on S53 it found none late in its own list of port registers, which now also holds the registers that the scan ports reach (commit 2fa0072).

S53, the top on P13's views and the current grid (runs/ "Power grid for the shared IR limit (P13, S52, S53)"), starts from the placement of S52, whose tree had reached the gap's lowest registers from a far tap; the tree now gives the gap between partitions 1 and 2 a tap of its own. Its ECO runs in passes on the extracted layout, each routing only the nets it changed: the first delays the early port registers in rounds of one BUFx2 until each is within 40 ps of the mean (283 registers behind 72 buffers), mends the hold endpoints that the repair leaves, and with the second pass took setup from -32.7 ps to +7.7 ps at SS; the second pass repaired the first pass's route, but its hold repair read bank 3's read address as mended while the route's extraction still read -7.7 ps at FF, with no buffer added on that net. Sign-off of S53 (so_s53) ends SIGNOFF FAIL with 25 checks passed. The new grid passes IR drop at 0.98% against 2.2% (S51: 4.11%), and with P13 signed off the levels check passes. It fails slack on that read address, electrical on 7 clock pins of the band's east tap, port skew at the same steering FIFO register that missed in S51 (133.9 ps late; no timed path joins it to a top-level port, so the ECO's own list of port registers, built from the ports' paths, leaves it out), and DRC at the partition's SRAM strap vias (Open items). Flat timing of S53 and P13 fails hold by 10.3 ps (below), and the top's own targets pass 6 of 7 (channels fails).

Three further faults were found on S53 and are mended in the flow but not yet in a signed-off layout. The partition's timing views give each arc one table, which `write_timing_model` writes from the arc's latest path and without the SDC's derates, so the top reads hold through a partition's outputs about 34 ps better than flat timing does at FF (-10.3 ps flat); the ECO times the partitions' arcs early at a fraction of their views, 0.85 in the flow of commit 2fa0072 (0.87 in commit 1f97b85). A clock net of the band's east tap, driven from 70 um away, leaves 7 leaf buffer inputs over the slew limit; the ECO now splits such nets (commit 927d718). The hold mender now also runs ahead of the repair (commit 6350de7). S53c, a third ECO pass on S53 with all three, routes clean and reads setup +4.8 ps and hold +2.5 ps at FF on the flow's extraction; flat timing of S53c misses hold by 0.6 ps at one endpoint behind port 2's `cpl_data[26]` (S53: 10.3 ps at 137), so the derate of 0.87 is still about 10 ps hopeful there, and the flow now uses 0.85. Sign-off times the top on the views as given, so its slack check does not see these paths; flat timing does.

How the layout is built, and the runs that decided each part (the records are in `runs/`):

- RTL changes after the freeze, each for a failing test or report line: the staging FIFO rules, the registered staging overflow bit, the decoders' stage 2 registers across the bank row, the line selector's least-recently-launched order, the registered map-commit permit and crowded flag, and the four mends of commit 7a34365.
- The top's placement, tree and global route use a wire RC fitted to an extracted top (`flow/kamenz_sched/wire_rc.tcl`), and the top is placed for timing at a target density of 0.40, which keeps the band beside the gap above the keep-out from overflowing (runs/ "Top-level wire estimate and repair after the tree", "Top-level congestion at the gap's mouth").
- The top builds its own clock trunk to taps by region, copies every clock gate for each group of up to 12 registers, and clocks free registers behind matching buffers (runs/ "Top-level clock distribution").
- The top's ECO repairs slew, setup and hold on its own extraction inside an incremental global route, delays early port registers and banks whose write pins miss setup, and routes again only the nets it changed (runs/ "Top level: repair ECO on the routed layout", "Release 1.0 run").
- The partition's timing views are written one corner a session, and the view stage raises each input check to what the partition's own paths ask (runs/ "Partition views: input checks from the partition's own paths").
- The partition's link-layer and north outputs have their budgets and drivers from P9 to P11 (runs/ "Partition rebuild with strong output drivers and the hold margin at the ports").

Open items. Those named in code are rows of `signoff/pending`, each with its figure there; the others are not sign-off rows:

- A top that passes sign-off on the mended RTL and the current grids. S53 (so_s53) fails as listed in the rows below. S54, the top on P14, was in its detailed route at this file's commit; its four ECO passes, sign-off, flat timing and own targets have not run.
- DRC at the partition's SRAM straps: the vias that join the M5 straps of each queue SRAM's grid to its M4 supply bars have M4 pads 0.216 by 0.096 um, and 0.096 um is an even multiple of M4's minimum width, which rule M4.W.3 bars. The top's sign-off found 488 such edges in the 267 of 1,333 windows it sampled, all inside the partitions; P13's own sign-off sampled 36 of its 104 windows and found none. The bars' height is the SRAM abstract's own. The partition's DRC draws the SRAM's LEF pins, with which the pads merge, so it cannot show this fault; only the top's GDS can. P14's ECO stage re-forms these vias with one row of cuts and M4 pads 0.216 by 0.072 um on each bar's lower edge (`flow/kamenz_port/sram_vias.tcl`, commit ed8c1fd), and P14's DRC passes on two windows that hold 98 of them, where commit 2fa0072's 0.120 um pads fail M4.AUX.3 (28 bends); no top with P14 has been signed off.
- Partition views and hold: the views give each arc one table, from its latest path, so the top, and sign-off, which times the top on the views as given, read hold through the partitions' outputs about 34 ps better than flat timing at FF. The ECO's early derate of 0.85 on the partitions makes up for it in the ECO only.
- `kamenz_sched:slack`, `kamenz_sched:electrical`, `kamenz_sched:clocks` and `kamenz_sched:drc`: S53's four failures in so_s53, as above. On S53c, sign-off's slack and electrical checks pass (s53c_timing, run with `--only`), and no full sign-off has judged it.
- Hand-off views from P14 and a top on it (`make handoff`), and a release run (`make signoff` from an empty build folder) on the mended RTL.
- Budget shares: flat timing of S53 and P13 fails hold (above), and 17,958 of its 56,352 boundary port lines use more than the top's share of their budget; the run reports the split and fails only on negative slack.
- The partition views' input checks assume the clock pin slews of S46's tree (`flow/view_checks.tcl`), and S53's tree has not been measured for them.
- The partition's queue SRAM views are typical only, as are the banks', so timing, power and IR figures through them are estimates.
- The top's own `channels` target (not a sign-off row): an empty stretch 20.83 um wide over y = 40.00 to 52.11 um above the keep-out in S53 (S51: 18.35 um), with the rows present. No cell has a connection near that strip, and no fix has been tried.
- `staging_depth`: the depth of four rests on the testbench, its floods and a bounded check of 16 cycles from reset (`scripts/staging_depth.sh`); a PDR proof gave no verdict in 30 minutes, nor in 3 hours, and k-induction with invariants (`TASK=induct`) passes its base case to 10 steps but not its induction step (runs/ "Staging depth, induction with invariants").

## Using the repository

You need the tools of this machine's image: Yosys (with read_slang), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and the sign-off command `signoff`, which is the project's sign-off and judges every level. `make model` also needs Debian's `rumur` package.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: lock, design, bench and mutants at both levels, coverage at the top, the bench seeds, the partition bench's copy of the top, the bench at six ways and on the `read_slang` netlist, the partition through global placement, the early sign-off checks, the top's floorplan and power grid, the IR feed points against that grid, the floorplan check, the budget check, the view check cases and the ECO route check's cases (39 min 53 s on four threads beside a top-level route, 18 steps passed, on a clean clone of commit 4c65df2) |
| `make place LEVEL=kamenz_port` | Partition from RTL through detailed placement, with its timing views (`make views`) |
| `make place LEVEL=kamenz_sched` | Top level through detailed placement, on the partition's views |
| `make gds views LEVEL=kamenz_port` | Partition through the clock tree, routing, the timing ECO, fill and GDS, with its final views (about 1 h 30 min on ten threads, P13) |
| `make gds LEVEL=kamenz_sched` | Top level through the clock tree, routing, the repair ECO on its extraction and the ECO's route, fill and GDS, on the partition's views; the ECO's route fails on any violation that it leaves |
| `make views LEVEL=kamenz_port PORT_VIEW_SOURCE=global` | Partition views from its global route (about 15 minutes from RTL on six threads), so that the top can start while the partition is in detailed routing |
| `make signoff` | Both levels from RTL to GDS, then `signoff run` on each and the project's own checks (`scripts/signoff.sh`) |
| `make model` | The two Murphi models (outside CI) |
| `make flat` | Flat timing of both levels' final netlists and extractions in every mode and corner, with one line per boundary port, placement and check in `build/flat/boundary.csv` (about 17 minutes on three threads) |
| `make handoff` | Hand-off views of both levels from their final layouts into `build/handoff/`: GDS, LEFs, Liberty and SPEF at SS, TT and FF, netlists, SDC by mode, pin orders in `pins/` and `MANIFEST.txt` (doc/integration.rst) |
| `scripts/bench_seeds.sh` | `workload` and `one_group` at seeds 0 to 30 (in `make ci`) |
| `scripts/bench_ways.sh` | The bench's `six_ways` run with the top and bench built at `WAYS` = 6 (in `make ci`) |
| `scripts/bench_slang.sh` | `decode` and `basic` on the netlist that Yosys `read_slang` elaborates, failing on any driver conflict (in `make ci`) |
| `scripts/port_bench_top.sh` | Writes `tb/kamenz_sched_port.v`, the top for the partition's bench; `--check` compares the committed copy (in `make ci`) |
| `make ir-sources` | Writes both levels' IR feed points from the top's power grid in `build/` and fails if the committed ones in `signoff/` differ (in `make signoff`) |
| `scripts/staging_depth.sh` | The bounded check of the staging depth from reset |
| `signoff run signoff/kamenz_sched.toml --only lock,design,bench --out build/so` | The testbench's twelve runs through sign-off |

Every stage writes its checkpoint under `build/LEVEL/` and runs again only when the content of its inputs changes.

| Folder | Contents |
| --- | --- |
| `rtl/` | RTL, one module per file; `rtl/macros/` holds the simulation models of the two SRAM macros |
| `tb/` | The self-checking top-level testbench, the scan shift and four-state simulations |
| `model/` | Reference model, decode vector generator, Murphi models |
| `constraints/` | SDC by level and mode (func, shift, capture) |
| `flow/` | Synthesis, floorplan, power grid, scan, placement and view scripts |
| `signoff/`, `designs/` | Sign-off configuration of each level, locked limits, pending list |
| `doc/` | Specification, Interface, budgets, design review, integration notes |
| `runs/` | The table of runs and a record of each run that decided something |
| `tests/cases/` | Vectors and directed cases written here |
