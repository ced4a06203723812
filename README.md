# Row encoder

The row encoder is a block of a database-proxy SmartNIC. It takes Arrow record batches from the query
engine on a 512-bit AXI4-Stream, encodes every row as a PostgreSQL DataRow message, packs whole rows into
packets of up to 8 KB and streams them to the TCP offload engine on a 256-bit AXI4-Stream. Software sets the
column types, format codes and packet size for each query over an AHB-Lite slave. The block is built flat
in ASAP7 at 1.0625 GHz (941 ps) with 23 SRAM macros, and the NIC places it twice, once for each 200G port.

<img src="doc/layout.png" width="240" alt="placed layout: staging SRAM columns on the west, packet buffers on the east">

**Status: not signed off.** The current design is placed, and setup at the slow corner is 38 ps short
after placement. A dry run of the later stages took an older netlist to a routed layout and GDS with no
router markers (`runs/route_dry_run.rst`); a later run on a newer netlist left 521 router markers along the
pin edge of one staging column, which is not yet understood. The open items are listed in `signoff/pending` and the runs in `runs/`.

Known limits of the design as it stands:

* It has 88,017 cells at LANES = 4, against the hand-off's estimate of about 48,000. Three lanes, the count
  nearest the estimate, give a workload figure of 91, so four lanes are used.
* At most one new string starts in a cycle, so rows of several short strings run at about one string field a
  cycle, below four fields a cycle.
* The workload figure is 95 at the testbench's seed, with under one point of margin; other seeds give 93 to
  96.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| setup, every mode and corner | slack >= 0 | -37.5 ps at SS after global placement (ideal clocks, commit 74b2578); +10.5 ps at SS after the clock tree and global route (commit 7c2691d), not routed | `runs/placed_timing.rst`, `runs/route_dry_run.rst` |
| hold, every mode and corner | slack >= 0 | +10.6 ps at FF after global route, func and shift (commit 7c2691d), not routed | `runs/route_dry_run.rst` |
| workload throughput | >= 95 | 95 (seed 1; 93 to 96 over seeds 2 to 8) | `runs/workload_throughput.rst` |
| SLVT share | <= 32% of cells | 10.7% at synthesis (commit 74b2578) | `runs/placed_timing.rst` |
| starting utilization | 48% | outline from 48% of the synthesized area; 53% placed | `runs/first_placement.rst` |
| static IR drop | <= 3% per rail | 1.34% VDD, 1.91% VSS (floorplan estimate) | `runs/floorplan_drop.rst` |
| packer occupancy update | one cycle | asserted in every simulation | testbench |
| last segment to patched header | <= 7 cycles | asserted in every simulation | testbench |
| banned instances after the ECO | 0 | ECO not built | |
| size | about 48,000 cells | 88,017 cells at LANES = 4 (commit 74b2578) | `runs/sizing.rst`, `runs/placed_timing.rst` |

## Building

`make ci` is the test command. It runs the testbench through the sign-off command, then synthesis, the
floorplan, placement, the floorplan check, the early sign-off run on the placed design and the equivalence
proof of the placed netlist against the RTL. From a clean checkout of commit 34bd50f it took 11.5 minutes
on this machine. The testbench run includes the mutant check; coverage joins CI at RTL freeze, which has not
been declared yet. `make signoff` runs the flow to GDS and the timing views (`make cts route finish views`) and then the
whole sign-off; it has not been run yet. Build
results go to `build/`, which can be a link to a cache folder.

The project needs the installed `signoff` command, which is the sign-off of record: only its
SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and equivalence tools, their versions and
which step each runs are described in [tools/README.rst](tools/README.rst). OpenROAD draws the layout
picture, and ImageMagick shrinks it (`make picture`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/` | reference model, top-level testbench, SRAM models |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | floorplan, pins, power grid, scan and placement scripts |
| `scripts/` | power sources for sign-off, floorplan check, netlist helpers |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | plan, interface, units, integration notes, design review |
| `runs/` | table of runs and a record of each |
| `tools/` | everything that names a particular tool |
