# kamenz-sched

kamenz-sched is the CXL.mem request issue scheduler of one I/O quadrant of a server processor. It takes up to two requests per cycle from the home agent, decodes the interleave map (1 to 16 ways, 3-, 6- and 12-way sets included) to one of four x4 root ports and a way behind its switch, queues each request by port and way, and issues one request per cycle to each root port's link layer, oldest ready first, within per-way outstanding limits that the devices' DevLoad throttles. A read never passes an older write to its line. Read data returns as 32-byte beats into a completion buffer of eight banks indexed by host tag and leaves as 64-byte lines on one 530-bit channel.

The block is built in ASAP7 at 850 MHz as one top level, `kamenz_sched`, around four placements of one hardened partition, `kamenz_port` (`WAYS` = 4). Its RTL is hand-written Verilog, and the flow is the project's own Yosys and OpenROAD Tcl, driven by make.

![Placed top level](doc/images/kamenz_sched_placed.png)

The picture shows the placed top level (run S23, written by `make images`): the four partitions along the south edge with the keep-out between partitions 1 and 2 and no cell in the channels beside them, the staging FIFOs and the banks' write muxes in the band above the partitions, the eight completion banks in one row with no cell between them (even banks in the west half, odd banks in the east half), and the home-agent logic, tag state, line selector and completion register in the 56 um north strip.

![Routed partition](doc/images/kamenz_port_routed.png)

![Routed top level, M8 and M9 hidden (run S28)](doc/images/kamenz_sched_routed.png)

## Targets and results

Bench figures, coverage and goals come from `signoff run --only lock,design,bench,mutants,coverage` on the RTL as committed. The partition's figures come from its sign-off run on the routed layout of P7 (`signoff run signoff/kamenz_port.toml --record`, commit 8bc9018), and the top's from runs S10 to S31 (see `runs/`; S28 rests on commit 85b9be8, its full sign-off runs on e73f4af and 5e0358f, and S26 on ba99ce4). Placement timing is at SS (0.63 V, 100 C) with 5% OCV, 35 ps setup uncertainty, scan flops and clock gates in, ideal clocks and placement parasitics. Both SRAM macros have only a typical view, so every timing figure that rests on them is an estimate.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Request latency, home agent to root port, uncontended | at most 7 cycles | 6 | bench, all runs |
| Last beat to line out, uncontended | at most 7 cycles | 7 | bench, all runs |
| Issue rate, one way and all ways preloaded | at least 990 per 1,000 cycles | 1,000 | bench `issue_one_way`, `issue_all_ways` |
| Lines out, four response inputs at full rate | at least 990 per 1,000 cycles | 999 at the default seed; 988 at seed 18 and 997 to 1,000 at the other seeds from 0 to 30 (seed 18 listed); `one_group` passes at seeds 0 to 30 | bench `workload`, `one_group` |
| Coverage of RTL lines and branches | at least 90% | 99.5% (591 of 594) and 99.3% (267 of 269) | signoff coverage on the staging change |
| Mutants caught, top level | 26 of 30, 14 of 20 in control | not judged by `signoff`: its mutated netlist does not build (pending); the own stand-in kills 25 of 26 and proves the 26th equivalent | `scripts/rtl_mutants.py` |
| Mutants caught, partition | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | signoff on P7 |
| Partition setup at placement | WNS no worse than -59 ps | +0.72 ps, TNS 0 | P5 |
| Top setup at placement | WNS no worse than -59 ps | -50.6 ps, TNS -9.8 ns, on the current RTL and floorplan with the partition's final views (-21.1 ps in S23, before the registered overflow bit) | S28 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS: setup +2.5 ps, hold +3.8 ps, IR drop 0.70%, DRC and LVS pass, clock skew 52 ps (repeated on the rebuild P8, 28 checks, and on P8's layout at commit 85b9be8, after the top's RTL change) | P7, P8 |
| Partition scan shift and own targets | every chain flushed; utilization, SLVT, clock tree, clock slew | both routed chains flushed (4,606 and 132 flops); 4 of 4 targets pass | P8 |
| Top global route | no overflow | not met: 564 after ten congestion iterations on the tree of S28 (643 on S24's tree in S25), handed to the detailed router; a trial route of the placement gave 757 on the current floorplan and 7,682 with the 35.9 um north strip of S22 | S28, S25, S23 |
| Top clock tree | balanced, hold repaired | not met: after bounded repair, setup -92.8 ps (TNS -12.0 ns) and hold -127.7 ps at SS, -96.5 ps at FF (repair stopped at its 5% buffer cap); a buffer at each clock port took the registers' mean arrival of `clk` from 724.6 ps (S24) to 612.5 ps at SS; routed, the worst clock-pin slew is 159.6 ps at SS (321.1 ps in S26) | S28 |
| Partition utilization | 54% | 54.0% at the floorplan, 64.4% routed | P5, P7 |
| Plain channels between partitions | at most 12 um | 9.0 um between partitions 0 and 1 and 2 and 3, without rows since S21; 52.2 um above the keep-out (open) | S21 |
| Keep-out 40 x 40 um, no cells or wires | none inside | none (floorplan check in CI); the placement blockage's marker layer, which the stream put over it, is taken out of the top's GDS since S28 | S15, S28 |
| SLVT share | at most 35% of cells | 8.4% partition, 10.9% top routed | P8, S28 |
| Cells, partition and top | 48,000 and 36,000 planned x 1.5 in synthesis | 26,341 and 53,705 logic cells | P5 synthesis, `signoff --only size` on the staging change |
| Outline | about 3:2 | 428.8 x 305.1 um (1.41:1), raised from the 428.8 x 285.9 um fixed at RTL freeze, because the north strip overflowed in global routing | S23 |
| Top detailed route | no violations | not met: 13 after 12 iterations (417 in S26), three at the banks' lower edges and ten on partition 2's upper edge | S28 |
| Top scan shift | every chain flushed | all 10 chains flushed on the final netlists of both levels (32,302 flops, top chains of 12,308 and 1,042) | S28 |
| Top IR drop, DRC, LVS, routing, flat timing, sign-off | as specified | full `signoff run` on S28 (commit e73f4af, with `--record`): SIGNOFF FAIL only on record, whose pending row had gone stale once the run recorded the top's figures; the row is removed and the figures committed. Repeated on commit 5e0358f: SIGNOFF OPEN, 23 passed, every miss on the pending list. Pass: lock, design, size, bench, coverage, equiv, rtl, structure, gatesim, crossings, parasitics, corners, power, grid, ir, placement, macros, sdc, constrained, exceptions, levels, goals. Open (pending): slack (setup -431.5 ps at SS and -78.1 ps at TT; hold -158.2 ps at SS, -145.2 ps at FF), electrical (648 slew misses at SS), clocks (clock-pin slew 148.6 ps at TT against 60 ps, port skew 80.5 ps against 58.8 ps), routing, lvs (2 shorts) and drc (5 markers), all three at the router's 13 violations, mutants (tool). IR share of both levels 2.51% of 3% (check_targets on S26). Flat timing on S28 fails with the same worst slacks, 198 of 324 boundary rows over budget (S26: 217) | S28 |

## Status

The design is not signed off. The RTL was frozen at commit 03213da, and changed since only where a failing test or a report asked for it: the staging FIFO overflow of `one_group`, and the top's crossings report, which found the staging overflow bits ORed ahead of a synchronizer (commit 54278db). The partition is routed, filled and streamed to GDS with its hand-off views, and signs off (SIGNOFF PASS, run P7, repeated from an empty build folder as P8, where its own scan shift and target scripts also pass on the routed netlist). The top is placed within the placement bar (-21.1 ps in S23, -50.6 ps in S28 on the current RTL), and routed and streamed to GDS (S28), but far from clean: the detailed router leaves 13 violations, and on the flow's extraction setup is -431.5 ps and hold -158.2 ps at SS. Its full sign-off runs on S28 are described in `runs/` ("Full sign-off on S28"): every check that misses is on the pending list. A repair ECO on the routed top (`make ... TOP_ECO=repair`, runs S29 to S31) is not yet the default build; its repair reads -241.2 ps of setup on its own estimate (S28: -431.5 ps extracted), and its detailed route has not been completed. Closed: the specification, the interface, the reference model and the two Murphi models, the RTL of both levels, the self-checking testbench, the constraints by mode, the flow at both levels through GDS (with a Vt-swap ECO stage in the partition, and a repair ECO at the top that is not yet the default), the partition's sign-off, and the own scripts for scan shift, four-state reset, flat timing and the targets that `signoff` does not measure.

Open items follow. `signoff/pending` holds those that the checks judge so far.

- The top level does not sign off. The layout that its sign-off runs judge is S28: the registered overflow bit, a buffer at each clock port and a strong last delay before each bank's leaf. After extraction it reads setup -431.5 ps and hold -158.2 ps at SS. The placement estimate reads the same routed layout at -122.9 ps, since routed nets run round the partitions and banks (2 to 3 times the estimated load on the worst path), so the repairs at placement and after the tree aim short; the wire RC raised 1.5 times brings the estimate to the extracted worst slack (`runs/`, "Wire estimate against extraction"). The repair ECO on the extracted layout (S29 to S31) takes setup to -241.2 ps on its own estimate; the path that it leaves is the enable of port 1's head gate. Hold misses are mostly scan inputs (660 of 1,023 endpoints at SS) and come from the tree: the head registers' gated subtree ends up to 244 ps after the slot registers' (a second level of 69.6 fF and a 198.6 ps leaf), and the tree stage's hold repair already stopped at its 5% buffer cap. The next steps are a tree whose gated subtrees are built and balanced on the routed wire length (one tree for gated and free registers), the repair ECO made the default once its route is clean, and the 13 router violations at the banks' lower edges and partition 2's upper edge.
- The top's full sign-off runs are on S28 (the first with `--record`, the second after the stale record row was removed): SIGNOFF OPEN in the second, with 23 checks passed and seven open (mutants, routing, drc, lvs, slack, clocks, electrical). A full run takes two and a half to three hours, most of it in the SDC audits and the routing check, and beside it the detailed router of the repair ECO (about 25 GB) ran out of the machine's 48 GB of memory twice.
- The staging FIFO overflow that the bench run `one_group` showed (seeds 0, 5 and 6) is fixed in the RTL: a beat from a FIFO's store counts as waited, a FIFO of three beats or more is served first at its bank, and a tag group is not launched while a FIFO holds a beat of it behind its head. `one_group` now passes at seeds 0 to 30, and `core_reset` floods the FIFOs to check the overflow bit. Two weaknesses stay listed: `workload` at seed 18 measures 988 lines per 1,000 cycles, under the limit of 990, and the depth of four rests on the testbench and a bounded model check of 16 cycles, not on a proof. The top's layout runs up to S21 rest on the RTL before this change, and S22 places the changed RTL at -17.8 ps.
- The top's mutant check cannot run: `signoff` writes a mutated netlist with a constant inside the target of an assign at the lane-0 address register, and the bench does not build from it. This is a fault of the command, seen again with signoff 1.6d; the stand-in `scripts/rtl_mutants.py` kills 25 of its 26 mutants and proves the 26th equivalent.
- The gap above the keep-out is a 52.2 um plain channel, over the 12 um limit. Three fences of the gap missed placement timing (runs S3, S6, S9); free placement now fills its upper half.

## Using the repository

You need the tools of this machine's image: Yosys (with read_slang), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and the sign-off command `signoff`, which is the project's sign-off and judges every level. `make model` also needs Debian's `rumur` package.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: lock, design, bench and mutants at both levels, coverage at the top, the partition through global placement, the early sign-off checks and the floorplan check (about 20 minutes) |
| `make place LEVEL=kamenz_port` | Partition from RTL through detailed placement, with its timing views (`make views`) |
| `make place LEVEL=kamenz_sched` | Top level through detailed placement, on the partition's views |
| `make gds views LEVEL=kamenz_port` | Partition through the clock tree, routing, the timing ECO, fill and GDS, with its final views (about 2.2 hours on six threads, P8) |
| `make views LEVEL=kamenz_port PORT_VIEW_SOURCE=global` | Partition views from its global route (about 15 minutes from RTL on six threads), so that the top can start while the partition is in detailed routing |
| `make signoff` | Both levels from RTL to GDS, then `signoff run` on each and the project's own checks (`scripts/signoff.sh`) |
| `make model` | The two Murphi models (outside CI) |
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
