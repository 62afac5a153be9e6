# kamenz-sched

kamenz-sched is the CXL.mem request issue scheduler of one I/O quadrant of a server processor. It takes up to two requests per cycle from the home agent, decodes the interleave map (1 to 16 ways, 3-, 6- and 12-way sets included) to one of four x4 root ports and a way behind its switch, queues each request by port and way, and issues one request per cycle to each root port's link layer, oldest ready first, within per-way outstanding limits that the devices' DevLoad throttles. A read never passes an older write to its line. Read data returns as 32-byte beats into a completion buffer of eight banks indexed by host tag and leaves as 64-byte lines on one 530-bit channel.

The block is built in ASAP7 at 850 MHz as one top level, `kamenz_sched`, around four placements of one hardened partition, `kamenz_port` (`WAYS` = 4). Its RTL is hand-written Verilog, and the flow is the project's own Yosys and OpenROAD Tcl, driven by make. Both levels are on the RTL of commit 7a34365. The partition is P13, on the power grid of commit 2923313, and it signs off (SIGNOFF PASS, run signoff_p13 on commit ac5dd4d, IR drop 0.26% against 0.8%). The last routed top is S51, built on the partition P12 and the top's grid before that commit. Its sign-off (run so_s51 on commit f16e366) ends SIGNOFF FAIL with 25 checks passed, slack among them (setup +17.3 ps at SS, hold +2.4 ps at FF), and fails IR drop (4.11% against 2.2%), port skew at one register (119.8 ps against 58.8 ps) and levels, and flat timing of S51 and P12 passes. The top on P13 and the new grid is S53: S52, its first run, was stopped in its detailed route because its clock tree reached the gap's lowest registers from a far tap, and S53 (`make gds LEVEL=kamenz_sched THREADS=14` on commit 8cc1bf7) starts again from S52's placement with a tap of the gap's own (runs/ "Power grid for the shared IR limit (P13, S52, S53)"). S53's global route reads -60.5 ps of setup at SS and -19.5 ps of hold at FF after its repair (S51: -28.7 and -1.6 ps). Its detailed route left 2 violations, and its ECO, on its own estimate, leaves setup 14.3 ps short at SS, hold 14.9 ps short at FF and the earliest port register 81.9 ps before the mean against 58.8 ps. The ECO's route was in its second iteration (2,407 violations after the first) when the session that ran it ended, which stopped it, so no top on P13 has been routed or signed off. Figures in this file come from the runs named beside them.

<img src="doc/images/kamenz_sched_routed.png" alt="Routed top level, M8 and M9 hidden (run S51)" width="480">

The routed top level of run S51 (M8 and M9 hidden): the four partitions along the south edge, the keep-out between partitions 1 and 2, the band of staging FIFOs and bank write muxes above them, the eight completion banks in one row, and the home-agent logic, tag state, line selector and completion register in the north strip.

## Targets and results

Timing is at SS (0.63 V, 100 C) with 5% OCV unless a corner is named. Both SRAM macros have only a typical view, so every timing, power and IR figure that rests on them is an estimate. The bench, coverage and size figures of the top's sign-off run so_s51 are on the RTL of commit 7a34365 with the bench of commit bdcb2a6.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Request latency, home agent to root port, uncontended | at most 7 cycles | 7 | bench, so_s51 |
| Last beat to line out, uncontended | at most 7 cycles | 7 | bench, so_s51 |
| Issue rate, one way and all ways preloaded | at least 990 per 1,000 cycles | 1,000 | bench `issue_one_way`, `issue_all_ways`, so_s51 |
| Lines out, four response inputs at full rate | at least 990 per 1,000 cycles | 998 at the default seed; 996 to 1,000 at seeds 0 to 30 (CI on commit 64c39f9); `one_group` passes at seeds 0 to 30 | bench `workload`, so_s51; `scripts/bench_seeds.sh` (in CI) |
| Coverage of RTL lines and branches | at least 90% | 99.5% of lines and 99.3% of branches | so_s51 |
| Mutants caught, top level | 26 of 30, 14 of 20 in control | 29 of 30 and 20 of 20 in control (the survivor is a clock gate's test enable, which no functional run reaches) | so_s51 |
| Mutants caught, partition | 26 of 30, 14 of 20 in control | passes with the bench of commit 5dc5a1b (signoff_p13); 30 of 30 and 20 of 20 in so_port_mut15 on the same bench | signoff_p13, so_port_mut15 |
| Cells, partition and top | 108,000 at the top (twice its planned size) | 26,233 and 54,085 logic cells (59,550 cells in the top's synthesis; 159,017 in both levels) | signoff_p13, so_s51 |
| Outline | 130,832 um2 top, 10,029 um2 partition | partition 77.328 x 129.600 um (10,022 um2), top 428.760 x 305.100 um (130,815 um2) | P13, S51 |
| Partition utilization, SLVT share, clock tree and clock slew | 54% at the floorplan; at most 35% SLVT | 54.4% at the floorplan (65.5% routed), 7.5% SLVT; `scripts/check_targets.py --level kamenz_port` passes 4 of 4 | P13 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed: slack (setup +3.4 ps at SS, hold +6.1 ps at FF), IR drop 0.26% on `VDD` and 0.24% on `VSS` fed at the top's 360 M7 strap crossings of each rail, DRC, LVS, clocks, gatesim, mutants, power 31.3 mW at TT (an estimate) | signoff_p13 on commit ac5dd4d |
| Partition scan shift | every chain flushed | both chains flushed (4,738 flops) on P13's final netlist by `scripts/scan_shift.sh kamenz_port` | P13 |
| Port budgets | one set for all four placements, the same in the partition's SDC and sign-off entries | `scripts/check_budgets.py` passes (in CI) | check_budgets |
| Top setup at placement | WNS no worse than -59 ps | +0.65 ps, TNS 0, with ideal clocks | S51 |
| Top clock tree | balanced, hold repaired | after the tree: setup -8.6 ps, hold -45.4 ps at SS and -71.4 ps at FF, 673 tree buffers; the global route's repair and the ECO take hold to +16.7 ps at SS and +2.4 ps at FF. Sign-off: clock-pin slew 35.6 ps (limit 60 ps); port skew misses at one of 646 port registers, `g_steer[2].u_fifo.entries[2][50]_reg`, 119.8 ps after the mean at SS (108.6 ps at TT, 103.2 ps at FF; limit 58.8 ps) | S51, so_s51 |
| Top global route | no overflow | overflow 168 in the first pass and 0 after repair; after repair, on the route's parasitics, setup -28.7 ps (TNS -0.23 ns), hold -1.6 ps at FF, 30 slew misses at SS | S51 |
| Top detailed route | no violations | none: sign-off's routing check (0 violations, 0 opens, 0 shorts) and DRC (0 violations) pass; the router left 2 markers against banks 1 and 4 (2 h 5 min on ten threads), the ECO's route 2 markers against its own keep-out, which the router's checker no longer finds once the keep-out is removed (`eco_route_check`) | S51, so_s51 |
| Top timing after the ECO, flow's extraction | setup and hold met, no slew miss | setup +17.3 ps at SS, hold +16.7 ps at SS and +2.4 ps at FF, worst clock-pin slew 54.1 ps, 81,070 cells (58.3%), 404 cells added by the ECO, 2 bank clock delays | S51 |
| Top's own targets | plain channels at most 12 um, keep-out 40 x 40 um empty, SLVT at most 35%, clock tree and slew, IR share | 5 of 7 pass (keep-out layout and GDS empty, SLVT 5.2%, clock tree, clock slew); `channels` fails: above the keep-out, between partitions 1 and 2, an empty stretch 18.35 um wide over y = 40.00 to 52.11 um (S49: 7.68 um), not traced; the channels between partitions 0 and 1 and 2 and 3 are 9.07 um. `ir_share` is open: the top's drop of 4.11% is over its share, and so is the partition's | S51 |
| Top scan shift | every chain flushed | all 10 chains flushed (32,458 flops) on the final netlists of S51 and P12 by `scripts/scan_shift.sh kamenz_sched` | S51, P12 |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 25 checks passed: slack 54 of 55 (setup +17.3 ps at SS, hold +16.1, +12.6 and +2.4 ps at SS, TT and FF; its one failed item says that the pending row for the release's top has nothing left to hold), electrical, routing, DRC, LVS, crossings, gatesim, equiv, mutants, power (213.6 mW at TT, an estimate), grid, sdc, constrained and goals. Failed: IR drop 3.57% on `VDD` and 4.11% on `VSS` against 2.2%, fed at 76 and 65 points on the M9 stripes (S49, fed over whole stripes: 1.83%); clocks, port skew at one register (above); levels, because the partition's sign-off fails on IR; record, whose pending row had nothing left to hold (the run wrote S51's figures to `runs/signoff.csv`). The run took 3 h 50 min on 12 cores | so_s51 on commit f16e366 |
| Flat timing, both levels | every mode and corner positive, every boundary port within its budget | FLAT TIMING PASS: setup +2.4 ps (func SS), hold +2.4 ps (FF, every mode), 56,352 boundary port lines and none with negative slack; 25,425 use more than the top's share of a budget and none more than the partition's (reported, not failed) | `make flat` on S51 and P12, commit f16e366 |
| Hand-off views | GDS, LEF, Liberty and SPEF at SS, TT and FF, netlists, SDC by mode, pin orders, manifest | not written from P12 and S51; the last complete set, 28 files, came from S28 and P8 (runs/ "Hand-off views and flat timing on S28 and P8") | open |
| Release | `make signoff` from an empty build folder rebuilds both levels, signs them off, and runs the flat run, own checks and hand-off | not run on the mended RTL; release 1.0 (commit 722bc9b, RTL before the mends) ended with the top SIGNOFF FAIL on slack and record (runs/ "Release 1.0 run") | open |

## Status

The RTL of commit 7a34365 mends four faults, each shown by a bench test that fails on the RTL before it and passes on it: `six_ways` (`scripts/bench_ways.sh`, the top and bench built with `WAYS` = 6), a write behind a run of reads in `issue_one_way`, a read held for the write head in `credits_limits`, a `STATUS` read at the third ring clock edge after a ring reset in `ring_reset`, and `decode` on the netlist that `read_slang` elaborates (`scripts/bench_slang.sh`). The top's synthesis takes the partition's black box from its RTL ports and asserts `WAYS` = 4 on all four, and the partition's bench reads `tb/kamenz_sched_port.v`, a copy of the top without the `WAYS` pass-through, because the partition's netlists have no parameter. With the decoder's functions `automatic`, `signoff` judges the top's mutants. Both IR runs are fed at their real supply points: the partition's at the 168 M7 strap crossings of each rail, the top's at points no more than 50 um apart on its M9 stripes (`scripts/ir_sources.tcl`, checked against the build by `make ir-sources`).

P13, the partition (`make gds views` from an empty build folder on commit ac5dd4d), routes clean in 1 h 8 min on ten threads and reads setup +3.4 ps at SS and hold +6.1 ps at FF with 38,076 cells, and its sign-off passes every check. Its grid straps each queue SRAM's M4 supply bars on M5 at 1.08 um and runs its M6 supply pins to the outline, so that the top's M7 straps at its edges meet them, and the top now straps each partition on M7 at 5.4 um instead of 10.8 um. Fed at those 360 crossings of each rail, its IR drop is 0.26% on `VDD` and 0.24% on `VSS` against 0.8%, where P12 read 2.06% on the old grids (runs/ "Power grid for the shared IR limit").

The top's grid now has its M8 and M9 stripes 7.2 um apart instead of 21.6 um. On the old grid, fed at the same supply points, S51 read 4.11%. An own estimate with OpenROAD's `analyze_power_grid` on a trial top placement (commit 2923313, runs/ "Power grid for the shared IR limit") puts the drop at the partitions at 0.94% on the new grid against 2.30% on the old, which scales to about 1.5% against the sign-off's 2.2% limit; only the sign-off of a top on this grid will judge it. The ECO now also hangs a port register that comes over 40 ps late on the nearest leaf clock net near the mean, for the register that missed port skew in S51. It has run only on a trial top's tree, not on a routed top.

S51, the top on P12's views (`make gds LEVEL=kamenz_sched THREADS=10`, begun on commit 3dbad58 and finished on f16e366), is placed for timing on the fitted wire estimate, clocked by the project's own trunk and gate copies, and repaired at the global route and by the ECO on its own extraction, which routes only the nets it changed. The ECO added 404 cells, delayed the early port registers' clocks (33 registers behind 13 buffers) and the clocks of banks 0 and 7, whose write pins came within 9 ps of setup, and took the layout from -28.2 ps of setup and -4.7 ps of hold at FF to +17.3 ps and +2.4 ps. The ECO's route left two markers against the routing keep-out that the ECO itself puts along bank 4's edge; `flow/kamenz_sched/eco_route_check.tcl` checks each such marker again without the keep-out and counts every other marker, and found none standing. The top's sign-off (`signoff run signoff/kamenz_sched.toml -j 12 --record`, run so_s51 on commit f16e366) passes slack, electrical, routing, DRC and LVS, and fails IR drop, port skew at one register, and levels. It also failed slack and record only because their pending rows, written for S50, had nothing left to hold; those rows are removed, and new rows hold IR drop, port skew and levels. Fed at its real supply points, the top reads 3.57% on `VDD` and 4.11% on `VSS`, worst inside `u_port2`, against 2.2% (fed over its whole M9 stripes, S49 read 1.83%). The one late port register, `g_steer[2].u_fifo.entries[2][50]_reg`, is clocked 119.8 ps after the port registers' mean at SS, and the ECO of S51 moved only registers that came early. The top's own targets fail on one channel (above), and flat timing passes.

How the layout is built, and the runs that decided each part (the records are in `runs/`):

- RTL changes after the freeze, each for a failing test or report line: the staging FIFO rules, the registered staging overflow bit, the decoders' stage 2 registers across the bank row, the line selector's least-recently-launched order, the registered map-commit permit and crowded flag, and the four mends of commit 7a34365.
- The top's placement, tree and global route use a wire RC fitted to an extracted top (`flow/kamenz_sched/wire_rc.tcl`), and the top is placed for timing at a target density of 0.40, which keeps the band beside the gap above the keep-out from overflowing (runs/ "Top-level wire estimate and repair after the tree", "Top-level congestion at the gap's mouth").
- The top builds its own clock trunk to taps by region, copies every clock gate for each group of up to 12 registers, and clocks free registers behind matching buffers (runs/ "Top-level clock distribution").
- The top's ECO repairs slew, setup and hold on its own extraction inside an incremental global route, delays early port registers and banks whose write pins miss setup, and routes again only the nets it changed (runs/ "Top level: repair ECO on the routed layout", "Release 1.0 run").
- The partition's timing views are written one corner a session, and the view stage raises each input check to what the partition's own paths ask (runs/ "Partition views: input checks from the partition's own paths").
- The partition's link-layer and north outputs have their budgets and drivers from P9 to P11 (runs/ "Partition rebuild with strong output drivers and the hold margin at the ports").

Open items. Those named in code are rows of `signoff/pending`, each with its figure there; the others are not sign-off rows:

- The top on P13 and the current grid (S53): its ECO's route, sign-off and flat timing, which the RTL mends, the grids and the late port registers all wait on. The ECO's own estimate misses setup by 14.3 ps, hold by 14.9 ps and port skew on early registers by about 23 ps, so a further repair is likely to be needed.
- Hand-off views from P13 and a top on it (`make handoff`), and a release run (`make signoff` from an empty build folder) on the mended RTL.
- Budget shares: flat timing of S51 and P12 passes on slack, but 25,425 of its 56,352 boundary port lines use more than the top's share of their budget (S49: 14,947); the run reports the split and fails only on negative slack.
- The partition views' input checks assume the clock pin slews of S46's tree (`flow/view_checks.tcl`), and S51's tree has not been measured for them.
- The partition's queue SRAM views are typical only, as are the banks', so timing, power and IR figures through them are estimates.
- `kamenz_sched:ir`: S51, on the old grid and fed at its supply points, read 3.57% on `VDD` and 4.11% on `VSS` against 2.2% (so_s51). The current grid (M8 and M9 at 7.2 um, M7 at 5.4 um over the partitions) is estimated at about 1.5% and has not been signed off.
- `kamenz_sched:clocks`: port skew of S51 at one register, 119.8 ps at SS against 58.8 ps (so_s51). The ECO now moves late port registers, which no routed top has run yet.
- `kamenz_sched:levels`: S51's sign-off read P12's, which failed on IR drop. P13 passes, and no top on P13 has been signed off.
- The top's own `channels` target (not a sign-off row): an empty stretch 18.35 um wide above the keep-out in S51. S52's placement, which S53 keeps, leaves it too (20.83 um over y = 40.00 to 52.11 um, `check_targets.py --only channels` on its placed database), as did a trial placement on P13's placed views (17.94 um), with the rows present. No cell has a connection near that strip, and no fix has been tried.
- `staging_depth`: the depth of four rests on the testbench, its floods and a bounded check of 16 cycles from reset (`scripts/staging_depth.sh`); a PDR proof gave no verdict in 30 minutes, nor in 3 hours, and k-induction with invariants (`TASK=induct`) passes its base case to 10 steps but not its induction step (runs/ "Staging depth, induction with invariants").

## Using the repository

You need the tools of this machine's image: Yosys (with read_slang), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and the sign-off command `signoff`, which is the project's sign-off and judges every level. `make model` also needs Debian's `rumur` package.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: lock, design, bench and mutants at both levels, coverage at the top, the bench seeds, the partition bench's copy of the top, the bench at six ways and on the `read_slang` netlist, the partition through global placement, the early sign-off checks, the top's floorplan and power grid, the IR feed points against that grid, the floorplan check, the budget check, the view check cases and the ECO route check's cases (25 min 58 s on three threads, on a clean clone of commit 177b481) |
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
