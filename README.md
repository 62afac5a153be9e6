# kamenz-sched

kamenz-sched is the CXL.mem request issue scheduler of one I/O quadrant of a server processor. It takes up to two requests per cycle from the home agent, decodes the interleave map (1 to 16 ways, 3-, 6- and 12-way sets included) to one of four x4 root ports and a way behind its switch, queues each request by port and way, and issues one request per cycle to each root port's link layer, oldest ready first, within per-way outstanding limits that the devices' DevLoad throttles. A read never passes an older write to its line. Read data returns as 32-byte beats into a completion buffer of eight banks indexed by host tag and leaves as 64-byte lines on one 530-bit channel.

The block is built in ASAP7 at 850 MHz as one top level, `kamenz_sched`, around four placements of one hardened partition, `kamenz_port` (`WAYS` = 4). Its RTL is hand-written Verilog, and the flow is the project's own Yosys and OpenROAD Tcl, driven by make.

![Placed top level](doc/images/kamenz_sched_placed.png)

The picture shows the placed top level (run S2): the four partitions along the south edge with the keep-out between partitions 1 and 2 and the staging region above it, the eight completion banks in facing pairs across the middle, and the home-agent logic under the north edge.

## Targets and results

FIGURES_TABLE

## Status

STATUS_TEXT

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
