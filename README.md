# kamenz-sched

kamenz-sched is the CXL.mem request issue scheduler of one I/O quadrant of a server processor. It takes up to two requests per cycle from the home agent, decodes the interleave map (1 to 16 ways, 3-, 6- and 12-way sets included) to one of four x4 root ports and a way behind its switch, queues each request by port and way, and issues one request per cycle to each root port's link layer, oldest ready first, within per-way outstanding limits that the devices' DevLoad throttles. A read never passes an older write to its line. Read data returns as 32-byte beats into a completion buffer of eight banks indexed by host tag and leaves as 64-byte lines on one 530-bit channel.

The block is built in ASAP7 at 850 MHz as one top level, `kamenz_sched`, around four placements of one hardened partition, `kamenz_port` (`WAYS` = 4). Its RTL is hand-written Verilog, and the flow is the project's own Yosys and OpenROAD Tcl, driven by make. Commit 7a34365 mends four faults of the RTL: the partitions were built at their default `WAYS` whatever the top's, a queue with an empty head buffer got no refill while the other queue of its way kept issuing, a port node's `STATUS` read 0 for the core's bits in the first message after a ring reset, and the decoder's static functions made Yosys `read_slang` tie two address bits to 0. Each has a bench test that fails before the mend (runs/ "RTL faults, the top's mutants and the IR feeds"). On that RTL the partition is laid out again as P12, whose sign-off passes 28 checks and fails one: IR drop, now fed at the top's M7 strap crossings, reads 2.06% against 0.8% (run signoff_p12). The top has not yet been laid out on it: its run S51 (`make gds` on P12's views, started on commit 3dbad58, runs/ "RTL faults, the top's mutants and the IR feeds") reads -28.7 ps of setup at SS and -1.6 ps of hold at FF after its global route's repair, with no overflow, and its detailed route was stopped in its first iteration when the session ended (next: `make gds LEVEL=kamenz_sched` again, from that stage), so the top's sign-off, flat timing and hand-off of the mended design are open. The routed tops before the mends remain as records: S49 (on P11) signed off OPEN on its mutants row alone, and S50, release 1.0's top, ended SIGNOFF FAIL on slack by 1.8 ps of setup and 3.0 ps of hold and on its area record (see Status).

<img src="doc/images/kamenz_sched_routed.png" alt="Routed top level, M8 and M9 hidden (run S49)" width="480">

The routed top level of run S49 (M8 and M9 hidden): the four partitions along the south edge, the keep-out between partitions 1 and 2, the band of staging FIFOs and bank write muxes above them, the eight completion banks in one row, and the home-agent logic, tag state, line selector and completion register in the north strip.

## Targets and results

Figures are from the commit named in each row's run. Bench, coverage and size figures come from `signoff run signoff/kamenz_sched.toml --only lock,design,bench,coverage,size` on the RTL of commit 9ed22dc (run so_bench8, in `runs/`), which carries the first four RTL changes since the freeze; on the RTL of commit 386618e, which adds the registered permit and crowded flag, the bench (16 of 16 items) and coverage pass again with the same latencies and rates (run so_bench10). The partition's sign-off figures come from P11 (commit 4daa039, run signoff_p11), on the current budgets. The top's routed figures come from S28 (commit 85b9be8, full sign-off runs on e73f4af and 5e0358f), which predates the last four RTL changes, the fitted wire estimate, the new clock tree and the placement for timing; S42 (commit c2ba16f) carries all of them, S46 is S42's routed layout after the repair ECO of commit 0bdd281 (sign-off run signoff_s46), and S49 is S42's routed layout after the repair ECO of commit 05e839d on the partition's views with their input checks raised (P11c), judged by the full sign-off run signoff_s49 from a worktree of commit 875bca3. Timing is at SS (0.63 V, 100 C) with 5% OCV unless a corner is named. Both SRAM macros have only a typical view, so every timing figure that rests on them is an estimate.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Request latency, home agent to root port, uncontended | at most 7 cycles | 7 (6 before the decoders' stage 2 registers) | bench, so_bench8 |
| Last beat to line out, uncontended | at most 7 cycles | 7 | bench, so_bench8 |
| Issue rate, one way and all ways preloaded | at least 990 per 1,000 cycles | 1,000 | bench `issue_one_way`, `issue_all_ways` |
| Lines out, four response inputs at full rate | at least 990 per 1,000 cycles | 998 at the default seed; 996 to 1,000 at seeds 0 to 30 (CI on commit 64c39f9); `one_group` passes at seeds 0 to 30 | bench `workload`, `scripts/bench_seeds.sh` (in CI) |
| Coverage of RTL lines and branches | at least 90% | 99.5% and 99.3% | so_bench8 |
| Mutants caught, top level | 26 of 30, 14 of 20 in control | 29 of 30 and 20 of 20 by `signoff` (the survivor is a clock gate's test enable, which no functional run reaches); 23 of 30 and 15 of 20 before the survivors' tests (so_mutants14). Before commit 7a34365 the command's mutated netlist did not build, because of the decoder's static functions, and `scripts/rtl_mutants.py` stood in (27 of 28 killed, 1 proved equivalent) | so_mut_c on commit bdcb2a6 |
| Mutants caught, partition | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | signoff on P11 |
| Cells, partition and top | 108,000 at the top (twice its planned size) | 26,341 and 53,711 logic cells (59,182 cells in the top's synthesis) | P5 synthesis, so_bench8 |
| Outline | 130,832 um2 top, 10,029 um2 partition | partition 77.328 x 129.600 um (P12), top 428.760 x 305.100 um (S51's floorplan); before the mends 77.382 x 129.600 um and 428.814 x 305.100 um | P12, S51, S23 |
| Partition setup at placement | WNS no worse than -59 ps | +0.72 ps, TNS 0 | P5 |
| Partition sign-off | SIGNOFF PASS | P12 (mended RTL): SIGNOFF FAIL, 28 checks passed, failed IR drop (2.06% on `VDD`, 1.71% on `VSS` against 0.8%, fed at the top's M7 strap crossings; pending): setup +2.4 ps at SS, hold +6.0 ps at FF, DRC, LVS, clocks, gatesim, mutants and record pass. P11 (RTL before the mends): SIGNOFF PASS, 28 checks, IR drop 0.70% fed over its whole M6 pins | P12, signoff_p12 on commit cb1fa95; P11, signoff_p11 |
| Partition scan shift and own targets | every chain flushed; utilization, SLVT, clock tree, clock slew | both routed chains flushed (4,606 and 132 flops) on P11's final netlist by `scripts/scan_shift.sh kamenz_port`; 4 of 4 targets pass on P8 | P11, P8 |
| Partition utilization | 54% | 54.0% at the floorplan, 65.6% routed | P5, P11 |
| Port budgets | one set for all four placements, the same in the partition's SDC and sign-off entries | `scripts/check_budgets.py` passes (in CI); S28 misses `queues_empty` at two placements and the scan ports in functional mode (doc/budgets.rst) | check_budgets, S28 |
| Top setup at placement | WNS no worse than -59 ps | -16.3 ps, TNS -0.05 ns, with global placement driven by timing (S42); placed by wire length, -42.1 ps (S40) and, before the registered permit and crowded flag, -90.0 ps (T6) | S42, S40, T6 |
| Top clock tree | balanced, hold repaired | not met at the tree: on S42's placement the tree reads setup -36.3 ps and hold -93.1 ps at SS and -102.2 ps at FF after its bounded repair, which stops at its cap (3,997 buffers), and some of its last-level nets run 119 to 167 um; the global route's repair and the ECO take hold to +23.8 ps at SS and +5.6 ps at FF (S49). Clock-pin slew 42.3 ps at TT (limit 60 ps) and port skew within limits at TT and FF on S42 (so_clocks_s42), 64.1 ps at SS at 8 of 646 port registers; the ECO's clock buffers before 11 early port registers bring S49's port registers to -38.9 to +17.3 ps of the mean at SS. Routed S28: slew 148.6 ps at TT, port skew 80.5 ps | S42, S49 |
| Top global route | no overflow | overflow 127 in the first pass and 0 after repair (S42; S37: 490); after repair, on the route's parasitics, setup -19.7 ps (TNS -0.13 ns), hold -0.2 ps at SS and -16.8 ps at FF, 59 slew misses at SS | S42 |
| Plain channels between partitions | at most 12 um | 9.02 um between partitions 0 and 1 and 2 and 3; above the keep-out between partitions 1 and 2 the widest empty stretch is 7.68 um (cells cover 1,502 of the gap's 6,767 um2), by `scripts/check_targets.py` on S49 (commit aa09fdc), which passes 7 of 7 targets. S28 left 52.2 um there, and fences of the gap (S3, S6, S9, G1 to G8) did not close it; the top's placement at a target density of 0.40 spreads logic into it | S49, S28 |
| Keep-out 40 x 40 um, no cells or wires | none inside | none (floorplan check in CI, keep-out layout and GDS checks on S28) | S15, S28 |
| SLVT share | at most 35% of cells | 7.9% partition, 5.0% top routed (S28: 10.9%) | P11, S49 |
| Top detailed route | no violations | none after the ECO's route (S49, commit 05e839d, 35 minutes on eight threads), with a routing keep-out along bank 4's lower edge during that route and HB4xp67 hold buffers; S46 left 1 M3 spacing marker there, S47 1, S28 13 | S49 |
| Top timing after the ECO, flow's extraction | setup and hold met, no slew miss | setup +8.1 ps at SS, hold +23.8 ps at SS and +5.6 ps at FF on P11c's views, no slew, capacitance or fanout miss, 83,968 cells (58.4%), 1,365 cells added by the ECO (1,290 of them HB4xp67); S42 before it: -12.1 ps, -31.4 ps and -43.6 ps (P11c), 44 slew misses | S49 |
| Top scan shift | every chain flushed | all 10 chains flushed on the final netlists of S49 and P11 by `scripts/scan_shift.sh kamenz_sched` (commit 875bca3); S46, S42, S28 and P8 too | S49, P11 |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 28 checks passed, open on `mutants` only, which the command could not build from that RTL: slack 54 of 54 (setup +8.1 ps at SS; hold +23.8, +14.7 and +5.6 ps at SS, TT and FF, on P11c's views), electrical 19 of 19, clocks 24 of 24 (clock-pin slew 44.2 ps at TT), routing 6 of 6 (no router violation), LVS, DRC (0 violations), IR drop 1.83%, crossings, gatesim, equiv, sdc, constrained, levels (P11's run) and goals. Power 213.5 mW with the four partitions' own runs counted (S46's run, without them: 88.7 mW). The run took 2 h 0 min and recorded its figures in `runs/signoff.csv`. S46: SIGNOFF FAIL on levels, open on routing and mutants | S49, signoff_s49 on commit 875bca3 |
| Flat timing, both levels | every mode and corner positive, every boundary port within its budget | FLAT TIMING PASS: setup +6.7 ps (func SS), hold +5.6 ps (FF, every mode), 56,352 boundary port lines and none with negative slack; 14,947 use more than the top's share of a budget and 3 more than the partition's (reported, not failed). S46 and P11: hold -16.7 ps at FF. Release 1.0 (S50 and P11): FLAT TIMING FAIL on the top's own two misses (setup -1.8 ps at SS, hold -3.0 ps at FF), no boundary line negative, worst boundary hold +10.4 ps (`cpl_tag[9]`, u_port1, FF), 21,517 lines over the top's share | `scripts/flat_timing.py` on S49 and P11, commit 875bca3; `make flat` in the release run, commit 722bc9b |
| Hand-off views | GDS, LEF, Liberty and SPEF at SS, TT and FF, netlists, SDC by mode, pin orders, manifest | 28 files built by `make handoff` from S28 and P8. In release 1.0, `make handoff` from S50 and P11 had written the top's SS and TT views (at SS its view checks raised 2,592 hold and 2,588 setup constraints, by up to 49.4 ps) and was writing the FF view when the session ended, which stopped it; the release's manifest is not yet in runs/ | runs/ "Hand-off views and flat timing on S28 and P8", "Release 1.0 run" |
| Release 1.0 | `make signoff` from an empty build folder rebuilds both levels, signs them off, and runs the flat run, own checks and hand-off | partition SIGNOFF PASS (29 checks, equal to P11); top S50 SIGNOFF FAIL, 27 passed, failed slack (setup -1.8 ps at SS at 1 endpoint, hold -3.0 ps at FF at 2, bank write pins) and record (cell area 12,581 um2 against S49's 12,846), open mutants, which the command could not build on that RTL; lvs, drc, routing, electrical, clocks, IR drop (1.83%) pass | release run on commit 722bc9b, runs/ "Release 1.0 run" |

## Status

The RTL of commit 7a34365 mends four faults, each shown by a bench test that fails on the RTL before it and passes on it: `six_ways` (`scripts/bench_ways.sh`, the top and bench built with `WAYS` = 6), a write behind a run of reads in `issue_one_way`, a read held for the write head in `credits_limits`, a `STATUS` read at the third ring clock edge after a ring reset in `ring_reset`, and `decode` on the netlist that `read_slang` elaborates (`scripts/bench_slang.sh`). The top's synthesis now takes the partition's black box from its RTL ports, and the partition's bench reads `tb/kamenz_sched_port.v`, a copy of the top without the `WAYS` pass-through, because the partition's netlists have no parameter. With the decoder's functions `automatic`, `signoff` judges the top's mutants: 23 of 30 were caught on the first bench, and after new checks for the survivors 29 of 30 and 20 of 20 in control (run so_mut_c on the bench of commit bdcb2a6). Both IR runs are now fed at their real supply points, the partition's at the 168 M7 strap crossings of each rail and the top's at points no more than 50 um apart on its M9 stripes (`scripts/ir_sources.tcl`, checked against the build by `make ir-sources`).

P12, the partition on the mended RTL (`make gds views` from an empty build folder on commit 7a34365), routes clean and reads setup +2.4 ps at SS and hold +6.0 ps at FF with 38,248 cells (65.7%); its outline is 77.328 x 129.600 um, 0.054 um narrower than P11's, because the ring synchronizers lost their reset logic. Its sign-off (`signoff run signoff/kamenz_port.toml -j 4`, signoff_p12 on commit cb1fa95) ends SIGNOFF FAIL with 28 checks passed, the record among them, and IR drop failed: fed at the 168 M7 strap crossings of each rail it reads 2.06% on `VDD` and 1.71% on `VSS`, against 0.8% (P11, fed over its whole M6 pins: 0.70%). Each rail's outermost strap at the partition's edge misses the partition's M6 pins, so the SRAM column at one edge is 6 to 10 um from the nearest crossing of that rail. The row `kamenz_port:ir` of `signoff/pending` holds it; a grid with a crossing of each rail over each SRAM column needs a new partition layout.

The paragraphs below describe the layouts of the RTL before commit 7a34365.

Release 1.0 has been made (runs/ "Release 1.0 run"): `make signoff` in a fresh clone whose build folder began empty, run across three sessions in the same folder, with its last pass on commit 722bc9b. It rebuilt the partition with the same netlist and DEF as P11 (SIGNOFF PASS, 29 checks) and the top from synthesis on P11c's views (S50). S50 routes clean and passes lvs, drc, routing, electrical, clocks and IR drop, but its sign-off ends SIGNOFF FAIL on slack (setup -1.8 ps at SS at one endpoint, hold -3.0 ps at FF at two, both at the completion banks' write pins) and on the record of cell area, so the committed flow does not yet rebuild S49's result. Its flat run fails on the same two misses, with no boundary line negative, and its hand-off was still being written (the top's FF view) when the session ended. The top of S49 (run signoff_s49) remains the one that signs off OPEN, with only `mutants` open, which the command could not build from that RTL because of the decoder's static functions; flat timing of S49 and P11 passes, and so do the top's own targets on S49. S50 came out about 100 ps worse than S42 at the global route, and its ECO, which now delays the clock of a bank whose write pins miss setup (one BUFx2 at bank 0, +80 ps at its write pins), left the three small misses above and 150.9 ps of slew at that bank's clock pin; the ECO of commit 4e2863b moves that delay in front of the bank clock's own driver and repairs setup once more, and reads +9.3 ps setup and +5.2 ps hold at FF on its estimate of S50's routed layout (probe E in runs/ "Release 1.0 run", on commit 4e2863b), not yet routed. The work since S28 has gone to the causes of the top's misses, judged at placement, after the tree and at the global route, and then on the routed layout:

- RTL, six changes after the freeze, each for a failing test or report line: the staging FIFO rules (`one_group`), the registered staging overflow bit (crossings on S26), the decoders' stage 2 registers across the bank row (S28's worst setup path; request latency 7), the line selector's least-recently-launched order (`workload` at seed 18, 988 lines; now 998), and, for S37's worst paths, permit for the map commit from a register (the copy one edge later, the lanes still closed) and each staging FIFO's crowded flag from a register set from the next count. A drain check in `map_commit` kills the one mutant of the new drain term that survived.
- Wire estimate: the top's placement, tree and global route use a wire RC fitted to S28's extraction (`flow/kamenz_sched/wire_rc.tcl`). On S28's cells the global route then reads -423.8 ps against -431.5 ps extracted, and `repair_design` at the global route takes under a minute instead of not finishing. The tree's repair stays bounded, because every timing update after the tree traces the port budgets from their registers' clock pins (0.8 s an update).
- Clock tree: the top builds its own trunk to taps by region, copies every clock gate for each group of up to 12 registers with a buffered enable tree, puts a matching buffer in front of free registers, and keeps the trunk's double-width rule through the global route. On S28's placement it meets hold after repair with 2,043 buffers (S28: the 4,112-buffer cap) and brings the worst clock-pin slew from 169 ps to 72.6 ps at SS; port skew is 62.7 ps at SS, over the 58.8 ps limit.
- Placement for timing (S42): the top's global placement is now driven by timing as well as routability, and the count, crowded, head valid and head waited registers of each staging FIFO are clocked level with the gate copies, by buffers of their own. S42 reads -16.3 ps after placement (S40, placed by wire length: -42.1 ps) with 8,729 cells fewer, and after the global route's repair -19.7 ps of setup and -16.8 ps of hold at FF, with overflow 0 after the repair (runs/ "Top level: registered permit and crowded flag, early clocks, placement for timing").
- Repair ECO on the routed layout (S44 to S46, runs/ "Top level: repair ECO on the routed layout"): the top's ECO stage, now the flow's default, repairs slew, setup and hold on the layout's own extraction inside an incremental global route, and routes again only the nets that it changed and those of the router's violations. A second slew pass plans its buffers on five times the platform's wire RC, since the misses sit on nets along the banks' lower edge that extract at 2.5 to 4.5 times the fitted estimate. Port registers that come over 40 ps before the mean clock arrival get a BUFx2 in front of them. On S42's routed layout this took setup from -12.1 to +6.6 ps at SS, hold from -31.4 / -24.4 ps to +23.8 / +7.1 ps at SS / FF, slew misses from 44 to 0 and the earliest port register from -64.1 to -36.4 ps of the mean, with 1,153 cells added. A hold margin of 15 ps instead of 10 took five times the hold buffers, and that route stopped with DRT-1231 (S45).
- Partition views (runs/ "Partition views: input checks from the partition's own paths"): `write_timing_model` drops at least the input's first stage from each input check, so P11's views asked up to 49 ps too little hold at FF (99.6 ps at SS) and flat timing of S46 failed where the top's own timing passed. The view stage now times every input on the partition, with the top's clock slew at the partition's clock pins, and writes the larger of that and the model's constraint into the view (`flow/view_checks.tcl` and `.py`; the top's hand-off views too). On these views (P11c) the top's ECO needed twice the hold buffers; with BUFx2 alone they crowded the strip under the partitions and four port nets were routed round long detours (S47), and with the kit's HB4xp67 hold buffers the ECO added 1,365 cells and routed clean (S49). Flat timing of S49 and P11 passes. A routing keep-out along bank 4's lower edge during the ECO's route took net22305's marker away.
- Partition (P9 to P11): the budgets now give the link-layer inputs room for the early partition clock (credits 550 ps, responses 600 ps at the partition), and the outputs to the north logic are timed into 45 fF, because flat timing read the partition's input paths up to 14 ps short. P9 repaired hold to 30 ps everywhere and missed setup by 6.8 ps at its BUFx3 port buffers into 45 fF, with 7,903 more cells than P8, almost all hold buffers. P10 drives the outputs with BUFx6f and keeps the 30 ps only at the ports (10 ps inside). It routes clean with 38,231 cells (65.6%) in half P9's router time, and its sign-off passes every check but two: slack, with hold -13.4 ps at FF at one endpoint (``req_data[67]`` into a queue SRAM's address pin, which the repairs left) while setup passes at +2.8 ps, and record against P8's figures. A hold ECO of three buffers on the routed layout did not route (the router reworked every tile and held 1,553 spacing markers) and was taken out. The global route stage now mends the endpoints that its hold repair leaves with buffers on the endpoint's own pin, and P11, built so, signs off (SIGNOFF PASS, setup +4.2 ps at SS, hold +5.9 ps at FF) and renews the record.
- Gap above the keep-out: fences of the steering FIFOs fill it (G6, G7) but overflow a trial global route 18 to 20 times as much as a free gap, so the gap stays free and the channel row stays open.
- Congestion at the gap's mouth (runs/ "Top-level congestion at the gap's mouth"): S35's overflow was already in its legalized placement before any timing repair (trial route 14,075, against 1,591 for S28's), came with the decoders' stage 2 registers (S32: 7,626), and sat where the placer packed the band's logic beside the gap to 58 to 60%, close to its target density of 0.62. The top is now placed at a target density of 0.40 (commit 67afe4b): the trial route reads 1,673, and S37's global route 490 after ten iterations, for about 20 ps of setup at placement. A taller band (40 um, with a 46 um north strip) also removed the overflow but read 150 ps worse after the global route's repair (S38), and is not kept.

Open items. The first three are not sign-off rows, the rest are rows of `signoff/pending`, each with its figure there:

- The top on the mended RTL (S51): its detailed route, repair ECO and GDS, its sign-off (with the top's IR run on its new feed points, against 2.2%), its own targets, flat timing with P12 and the hand-off. After its global route's repair S51 reads setup -28.7 ps at SS (release 1.0's top: -118.0 ps) and hold -1.6 ps at FF, with 30 slew misses at SS that the ECO is built to take.
- Budget shares: flat timing of S49 and P11 passes on slack, but 14,947 of its 56,352 boundary port lines use more than the top's share of their budget (8,140 in the test modes' group of core inputs, 5,106 at the outputs to the north logic, `req_ready`, `queues_empty`, `credits_loaded` and `cpl_*`, and 1,195 at the link layers' response inputs) and 3 more than the partition's; the run reports the split and fails only on negative slack.
- The partition views' input checks assume the clock pin slews of S46's tree (`flow/view_checks.tcl`); a top whose tree changes them needs them measured again, and neither S50's tree nor S51's has been measured for them.
- `kamenz_port:ir`: P12's IR drop fed at the strap crossings, 2.06% on `VDD` and 1.71% on `VSS` against 0.8% (signoff_p12), for want of a strap crossing of each rail over the SRAM columns at the partition's edges.
- `kamenz_sched:slack` and `kamenz_sched:record`: release 1.0's top (S50, on the RTL before the mends) misses setup by 1.8 ps and hold by 3.0 ps at FF at the banks' write pins, and its cell area is 2.1% under S49's record. The ECO of commit 4e2863b, which reads +9.3 ps setup and +5.2 ps hold at FF on its estimate of S50, is the ECO that S51 runs.
- `staging_depth`: the depth of four rests on the testbench, its floods and a bounded check of 16 cycles from reset (`scripts/staging_depth.sh`); a PDR proof gave no verdict in 30 minutes, nor in 3 hours, and k-induction with invariants (`TASK=induct`) passes its base case to 10 steps but not its induction step (runs/ "Staging depth, induction with invariants").

## Using the repository

You need the tools of this machine's image: Yosys (with read_slang), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and the sign-off command `signoff`, which is the project's sign-off and judges every level. `make model` also needs Debian's `rumur` package.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: lock, design, bench and mutants at both levels, coverage at the top, the bench seeds, the partition bench's copy of the top, the bench at six ways and on the `read_slang` netlist, the partition through global placement, the early sign-off checks, the floorplan check, the budget check and the view check cases (about 16 minutes) |
| `make place LEVEL=kamenz_port` | Partition from RTL through detailed placement, with its timing views (`make views`) |
| `make place LEVEL=kamenz_sched` | Top level through detailed placement, on the partition's views |
| `make gds views LEVEL=kamenz_port` | Partition through the clock tree, routing, the timing ECO, fill and GDS, with its final views (about 2.2 hours on six threads, P8) |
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
