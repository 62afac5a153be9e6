# kamenz-sched

kamenz-sched is the CXL.mem request issue scheduler of one I/O quadrant of a server processor. It takes up to two requests per cycle from the home agent, decodes the interleave map (1 to 16 ways, 3-, 6- and 12-way sets included) to one of four x4 root ports and a way behind its switch, queues each request by port and way, and issues one request per cycle to each root port's link layer, oldest ready first, within per-way outstanding limits that the devices' DevLoad throttles. A read never passes an older write to its line. Read data returns as 32-byte beats into a completion buffer of eight banks indexed by host tag and leaves as 64-byte lines on one 530-bit channel.

The block is built in ASAP7 at 850 MHz as one top level, `kamenz_sched`, around four placements of one hardened partition, `kamenz_port` (`WAYS` = 4). Its RTL is hand-written Verilog, and the flow is the project's own Yosys and OpenROAD Tcl, driven by make.

![Placed top level](doc/images/kamenz_sched_placed.png)

The picture shows the placed top level (run S3): the four partitions along the south edge with the keep-out between partitions 1 and 2 and the staging region above it, the eight completion banks in facing pairs across the middle, and the home-agent logic under the north edge.

## Targets and results

Figures come from commit 37f603e: the bench, coverage and goals through `signoff run --only lock,design,bench,coverage,goals` (goals PASS), partition run P5 and top run S3 (see `runs/`). Placement timing is at SS (0.63 V, 100 C) with 5% OCV, 35 ps setup uncertainty, scan flops and clock gates in, ideal clocks and placement parasitics. Both SRAM macros have only a typical view, so every timing figure that rests on them is an estimate.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Request latency, home agent to root port, uncontended | at most 7 cycles | 6 | bench, all runs |
| Last beat to line out, uncontended | at most 7 cycles | 6 | bench, all runs |
| Issue rate, one way and all ways preloaded | at least 990 per 1,000 cycles | 1,000 (least of both runs) | bench `issue_one_way`, `issue_all_ways` |
| Lines out, four response inputs at full rate | at least 990 per 1,000 cycles | 999 | bench `workload` |
| Coverage of RTL lines and branches | at least 90% | 99.1% and 98.9% | signoff coverage on 37f603e |
| Mutants caught, top level | 26 of 30, 14 of 20 in control | not measured: the tool's mutated netlist does not build (pending) | signoff on 37f603e |
| Mutants caught, partition | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | signoff on 37f603e RTL with the current bench |
| Partition setup at placement | WNS no worse than -59 ps | +0.72 ps, TNS 0 | P5 |
| Top setup at placement | WNS no worse than -59 ps | -192 ps, TNS -338 ns (open) | S3 |
| Hold 8 ps, at SS and FF | no violation | not run (no clock tree yet) | |
| Partition utilization | 54% | 54.0% at the floorplan, 57.8% after placement repair | P5 |
| Plain channels between partitions | at most 12 um | 9.0 um (partition 77.4 x 129.6 um at an 86.4 um pitch) | S3 floorplan |
| Keep-out 40 x 40 um, no cells or wires | none inside | none (floorplan check in CI) | S3 floorplan |
| SLVT share | at most 35% of cells | 7.3% partition, 11.1% top | P5, S3 |
| Cells, partition and top | 48,000 and 36,000 planned x 1.5 in synthesis | 26,341 and 51,301 logic cells | P5 synthesis, 37f603e |
| Outline | about 3:2 | 428.8 x 285.9 um | S3 |
| Static IR drop, routing, DRC, LVS, flat timing | as specified | not run | |

## Status

The design is not signed off. It is placed at both levels, with `WAYS` = 4 (25,535 cells at four ways against 18,744 at three, nearest the plan's 24,000). Closed: the specification, the interface, the reference model and the two Murphi models, the RTL of both levels, the self-checking testbench with its four figures, the constraints by mode, the flow through detailed placement at both levels, and the partition's placement timing.

Open items follow. `signoff/pending` holds the one among them that the checks run in CI judge (the top's mutants); the others are judged only by a full sign-off run, which needs a routed layout.

- The top level misses placement timing by 133 ps against the -59 ps bar (run S3): decoder stage 1, the tag-state set path and the scan enable at the partitions' pins under the crossing bound.
- The top's mutant check cannot run: `signoff` writes a mutated netlist with a constant inside the target of an assign at the lane-0 address register, and the bench does not build from it. This is a fault of the command. No own check stands in yet; the last completed top run, on the RTL before the pipelining, caught 25 of 30 and 17 of 20.
- The staging FIFO depth of four now rests on a cycle model rather than a proof, with no place to spare.
- The trial floorplan fences the four staging FIFOs in the gap above the keep-out rather than each above its own partition, and the top's global route has not been run.
- Clock trees, routing, GDS, the full sign-off runs, flat timing, the scan shift and four-state simulations, IR drop and the hand-off views are not built yet.

## Using the repository

You need the tools of this machine's image: Yosys (with read_slang), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and the sign-off command `signoff`, which is the project's sign-off and judges every level. `make model` also needs Debian's `rumur` package.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: lock, design, bench and mutants at both levels, the partition through global placement, the early sign-off checks and the floorplan check (about 40 minutes) |
| `make place LEVEL=kamenz_port` | Partition from RTL through detailed placement, with its timing views (`make views`) |
| `make place LEVEL=kamenz_sched` | Top level through detailed placement, on the partition's views |
| `make model` | The two Murphi models (outside CI) |
| `signoff run signoff/kamenz_sched.toml --only lock,design,bench --out build/so` | The testbench's twelve runs through sign-off |

Every stage writes its checkpoint under `build/LEVEL/` and runs again only when the content of its inputs changes.

| Folder | Contents |
| --- | --- |
| `rtl/` | RTL, one module per file; `rtl/macros/` holds the simulation models of the two SRAM macros |
| `tb/` | The self-checking top-level testbench |
| `model/` | Reference model, decode vector generator, Murphi models |
| `constraints/` | SDC by level and mode (func, shift, capture) |
| `flow/` | Synthesis, floorplan, power grid, scan, placement and view scripts |
| `signoff/`, `designs/` | Sign-off configuration of each level, locked limits, pending list |
| `doc/` | Specification, Interface, budgets, design review, integration notes |
| `runs/` | The table of runs and a record of each run that decided something |
| `tests/cases/` | Vectors and directed cases written here |
