# kamenz-sched

kamenz-sched is the CXL.mem request issue scheduler of one I/O quadrant of a server processor. It takes up to two requests per cycle from the home agent, decodes the interleave map (1 to 16 ways, 3-, 6- and 12-way sets included) to one of four x4 root ports and a way behind its switch, queues each request by port and way, and issues one request per cycle to each root port's link layer, oldest ready first, within per-way outstanding limits that the devices' DevLoad throttles. A read never passes an older write to its line. Read data returns as 32-byte beats into a completion buffer of eight banks indexed by host tag and leaves as 64-byte lines on one 530-bit channel.

The block is built in ASAP7 at 850 MHz as one top level, `kamenz_sched`, around four placements of one hardened partition, `kamenz_port` (`WAYS` = 4). Its RTL is hand-written Verilog, and the flow is the project's own Yosys and OpenROAD Tcl, driven by make.

![Placed top level](doc/images/kamenz_sched_placed.png)

The picture shows the placed top level (run S10): the four partitions along the south edge with the keep-out between partitions 1 and 2, each port's staging FIFO in the band above its partition, the eight completion banks in facing pairs across the middle, and the home-agent logic under the north edge.

## Targets and results

Bench figures come from commit 03213da (the twelve runs, built with Verilator from the RTL as committed). Coverage and goals come from `signoff run --only lock,design,bench,coverage,goals` on the RTL of 03213da, and the partition's mutants from the sign-off run on P6. Placement figures come from partition run P5 and top run S10, and routed figures from partition run P6 (see `runs/`). Placement timing is at SS (0.63 V, 100 C) with 5% OCV, 35 ps setup uncertainty, scan flops and clock gates in, ideal clocks and placement parasitics. Both SRAM macros have only a typical view, so every timing figure that rests on them is an estimate.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Request latency, home agent to root port, uncontended | at most 7 cycles | 6 | bench, all runs |
| Last beat to line out, uncontended | at most 7 cycles | 7 | bench, all runs |
| Issue rate, one way and all ways preloaded | at least 990 per 1,000 cycles | 1,000 (least of both runs, every seed from 0 to 30) | bench `issue_one_way`, `issue_all_ways` |
| Lines out, four response inputs at full rate | at least 990 per 1,000 cycles | 997 (996 to 1,000 over seeds 0 to 30) | bench `workload` |
| Coverage of RTL lines and branches | at least 90% | 99.2% and 98.9% | signoff coverage on 03213da RTL |
| Mutants caught, top level | 26 of 30, 14 of 20 in control | not judged by `signoff`: its mutated netlist does not build (pending); the own stand-in kills 17 of 26 | `scripts/rtl_mutants.py` |
| Mutants caught, partition | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | signoff on P6 |
| Partition setup at placement | WNS no worse than -59 ps | +0.72 ps, TNS 0 | P5 |
| Top setup at placement | WNS no worse than -59 ps | -8.1 ps, TNS -0.3 ns on the partition's final views (-7.3 ps on its placement views, S8) | S10 |
| Hold 8 ps, at SS and FF | no violation | partition +21.5 ps at SS, +3.8 ps at FF after extraction; top not routed | P6 |
| Partition utilization | 54% | 54.0% at the floorplan, 57.8% after placement repair | P5 |
| Plain channels between partitions | at most 12 um | 9.0 um between partitions 0 and 1 and 2 and 3; 52.2 um above the keep-out (open) | S8 |
| Keep-out 40 x 40 um, no cells or wires | none inside | none (floorplan check in CI) | S8 |
| SLVT share | at most 35% of cells | 8.4% partition, 9.7% top | P6, S10 |
| Cells, partition and top | 48,000 and 36,000 planned x 1.5 in synthesis | 26,341 and 53,117 logic cells | P5 synthesis, `signoff --only size` on 03213da |
| Outline | about 3:2 | 428.8 x 285.9 um | S8 |
| Partition routed | no overflow, no router violations | overflow 0, 0 violations, setup -0.7 ps at SS after extraction | P6 |
| Partition sign-off | SIGNOFF PASS | 25 checks pass, setup misses by 0.73 ps at SS (pending); IR drop 0.70%, DRC 0, LVS pass | `signoff run` on P6 |
| Top IR drop, DRC, LVS, routing, flat timing | as specified | not run: the top is not routed | |

## Status

The design is not signed off. The RTL is frozen at commit 03213da. It is placed at both levels within the placement bar, with `WAYS` = 4 (25,535 cells at four ways against 18,744 at three, nearest the plan's 24,000). Closed: the specification, the interface, the reference model and the two Murphi models, the RTL of both levels, the self-checking testbench with its four figures, the constraints by mode, the flow through detailed placement at both levels, placement timing at both levels, and the own scripts for scan shift, four-state reset, flat timing and the targets that `signoff` does not measure (each seen to fail on its bad input, none yet run on a routed layout).

Open items follow. `signoff/pending` holds those that the checks judge so far.

- The top's mutant check cannot run: `signoff` writes a mutated netlist with a constant inside the target of an assign at the lane-0 address register, and the bench does not build from it. This is a fault of the command, seen again with signoff 1.6d.
- The gap above the keep-out is a 52.2 um plain channel, over the 12 um limit. Three fences of the gap missed placement timing (runs S3, S6, S9), so it is left empty.
- The staging FIFO depth of four is too small. An extension of the `workload` run, with all four ports returning lines of one tag group at full rate and one port two cycles out of step, overflows a staging FIFO on three of eleven seeds (0, 5 and 6) on this RTL: a beat arrives at a FIFO that holds four, is dropped, and its line leaves with wrong data, while every link-layer rule is kept. The specification's depth assumed ports in step. The extended bench, which also kills every surviving top-level mutant of `scripts/rtl_mutants.py` (25 of 26, the 26th proved equivalent by k-induction), has not landed yet, so the committed bench does not show the fault.
- A trial of the top's clock tree and global route on the placement of S10, with timing repair skipped, did not converge: 171,016 overflow, 99% of it horizontal and 94% over the bank row, where the banks block M1 to M4. The trial also showed the reset pins' bound counting the mean-arrival register's latency, steering FIFO clock gates clocked about 230 ps before the flops that drive their enables, 224 ps of slew at the partitions' `ring_clk` pins and the `clk` pin half outside the die. Details are in "Partition routing: clock tree to GDS and final views".
- The partition is routed to GDS with its final views (run P6), with setup at -0.7 ps after extraction at SS, short of 0, and a clock-pin slew of 70.7 ps at a queue SRAM against the 60 ps limit. The top level has not been through its clock tree and routing on the final views, so its GDS, its sign-off run, the routed flat timing run and the IR share are open.

## Using the repository

You need the tools of this machine's image: Yosys (with read_slang), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and the sign-off command `signoff`, which is the project's sign-off and judges every level. `make model` also needs Debian's `rumur` package.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: lock, design, bench and mutants at both levels, coverage at the top, the partition through global placement, the early sign-off checks and the floorplan check (about 20 minutes) |
| `make place LEVEL=kamenz_port` | Partition from RTL through detailed placement, with its timing views (`make views`) |
| `make place LEVEL=kamenz_sched` | Top level through detailed placement, on the partition's views |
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
