# Row encoder

The row encoder is a block of a database-proxy SmartNIC. It takes Arrow record batches from the query
engine on a 512-bit AXI4-Stream, encodes every row as a PostgreSQL DataRow message, packs whole rows into
packets of up to 8 KB and streams them to the TCP offload engine on a 256-bit AXI4-Stream. Software sets the
column types, format codes and packet size for each query over an AHB-Lite slave. The block is built flat
in ASAP7 at 1.0625 GHz (941 ps) with 23 SRAM macros, and the NIC places it twice, once for each 200G port.

<img src="doc/layout.png" width="240" alt="routed layout: staging SRAM columns in the west and middle, packet buffers in the east">

A larger picture with the placement density and the SRAMs named is in [doc/layout_large.png](doc/layout_large.png).

**Status: signed off on the installed kit.** The whole sign-off gave SIGNOFF PASS on the layout of commit fb2c68c (`runs/signoff_frozen.rst`), and the project's own checks passed on it. The kit update is built as an ECO on that layout (`make kit-update eco eco-views`, `runs/eco_first.rst`); its frozen, placement, routing, parasitics, slack and electrical checks were run, not yet the whole sign-off. The RTL and the outline are frozen at commit f9f20bb (die 185.112 x 276.480 um,
51,180 um2; core 182.952 x 274.320 um, 50,187 um2, sized at the 48% starting utilization). After freeze an
RTL change needs a reason from a report, a review or a failing test, given in its commit. The open items are
listed in `signoff/pending` and the runs in `runs/`.

Known limits of the design as it stands:

* It has 95,830 cells at LANES = 4 by synthesis of the RTL after the string-start change, against the
  hand-off's estimate of about 48,000. The specification's size limit of 96,000 cells is a ceiling.
* Up to LANES strings of 1 to 8 bytes start in a cycle, but longer strings start one a cycle. The
  testbench's rows of four short strings reach 81 against the goal of 95, held by ingest and by bank
  contention between string columns (`runs/string_starts.rst`).
* Rows whose columns are all strings are held by the offset memory to a little under four fields a cycle
  (interface document, section Throughput).
* One control mutant survives the sign-off's mutant check, whose own proof of it is undecided. It changes
  only the format code of string chunks, which no output shows, and a proof on the dispatch unit and its
  lanes finds no output difference (`runs/mutant_93.rst`).
* SRAM timing, power and drop rest on the platform's typical-only SRAM views and the plan's SRAM powers, so
  those figures are estimates.

## Targets

Figures from the sign-off run on the layout of commit fb2c68c (`runs/signoff_frozen.rst`) unless named
otherwise.

| target | limit | measured | run |
|---|---|---|---|
| setup, every mode and corner | slack >= 0 | +18.8 ps (the bus reset's 941 ps bound into the core); +181.7 ps register to register at SS; shift +6.7 ns | `runs/signoff_frozen.rst` |
| hold, every mode and corner | slack >= 0 | +4.2 ps at FF in func, +24.5 ps in shift | `runs/signoff_frozen.rst` |
| workload throughput | >= 95 | 98 (seed 1; 96 to 98 over seeds 2 to 8), RTL simulation | `runs/string_starts.rst` |
| rows of four short strings | >= 95 | 81 (seed 1), RTL simulation | `runs/string_starts.rst` |
| SLVT share | <= 32% of cells | 6.8% of standard cells in the routed layout (10.7% at synthesis) | `runs/signoff_frozen.rst` |
| starting utilization | 48% | 48.03% from the synthesized netlist; 55.2% routed, fill aside | `runs/signoff_frozen.rst` |
| static IR drop | <= 3% per rail | 1.59% VDD, 1.58% VSS at 206 mW (TT), fed at the bumps | `runs/signoff_frozen.rst` |
| packer occupancy update | one cycle | asserted in every simulation | testbench |
| last segment to patched header | <= 7 cycles | asserted in every simulation | testbench |
| banned instances after the ECO | 0 | 0, with +12.9 ps of setup at SS and +6.4 ps of hold at FF in the sign-off's slack check (layout of fb2c68c) | `runs/eco_first.rst` |
| size | about 48,000 cells | 95,830 cells at LANES = 4 by synthesis | `runs/string_starts.rst` |
| coverage | >= 90% of lines and branches | 99.7% of lines, 99.2% of branches | `runs/string_starts.rst` |

## Building

`make ci` is the test command. It runs the testbench, coverage and mutant checks through the sign-off
command, then synthesis, the floorplan, placement, the floorplan check, the early sign-off run on the placed
design and the equivalence proof of the placed netlist against the RTL. From a clean checkout of commit
3a169ca it took 9 minutes 42 seconds on this machine.

`make signoff` builds both levels from the committed files and signs them off. It runs the base flow to GDS
and the hand-off views (`make finish views`: GDS, netlist, abstract LEF with the reserved M7 tracks free,
Liberty at SS, TT and FF, SPEF, SDC), writes the updated platform of the kit update into the build folder
(`make kit-update`), runs the ECO on the base's routed database with its own views (`make eco eco-views`),
runs the whole sign-off on the base (`signoff/row_encoder.toml`) and then on the ECO
(`signoff/row_encoder_eco.toml`, with the updated extraction and a `[frozen]` table against the base), and
ends with the project's own checks of what the sign-off does not measure:

| check | target | make target |
|---|---|---|
| layout check of the final DEF | outline, utilization against the 48% start, macro rules, reserved M7 tracks, SLVT share, scan chains and their polarity; a miss listed in `signoff/pending` prints as open | `layout-check` |
| clock insertion delay and skew at SS and FF | register arrivals of each clock within the plan's skew limit, every clock pin reached | `clock-report` |
| scan shift simulation of the routed netlist | a pattern flushed through all 16 chains | `scan-sim` |
| four-state power-up reset of the routed netlist | no control output unknown after reset | `reset-sim` |
| bump model | the committed feed points match the floorplan | `power-sources-check` |
| workload at seeds 1 to 8 on the RTL | every seed's throughput figure at least 95 | `workload-seeds` |
| banned cells in the ECO | no xp33 or 333-family instance in the ECO's netlist and DEF | `eco-banned-check` |
| ECO against the frozen base | same die, macros, pins and supply wires | `eco-frozen-check` |
| ECO's frozen exceptions | the committed `[frozen]` exceptions match the ECO's change log | `eco-frozen-except-check` |

`make layout-check-cases`, `gatesim-cases`, `clock-report-cases`, `workload-seeds-cases`, `eco-checks-cases`,
`kit-update-test` and `eco-replace-test` show each of these checks failing on a damaged copy of its input
(the last one shows the ECO's replacement of banned cells on a copy of the base with banned masters). The
constraints set no slew limit on clock paths, so no clock-slew measurement of our own is needed; the
sign-off's clock check holds clock pins to 60 ps at TT. Build results go to `build/`, which can be a link
to a cache folder. On this machine the base flow to GDS takes about 25 minutes at 8 threads, the kit
update, ECO and its views about 4 minutes, and each whole sign-off about 55 minutes on 12 cores.

The project needs the installed `signoff` command, which is the sign-off of record: only its
SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and equivalence tools, their versions and
which step each runs are described in [tools/README.rst](tools/README.rst). OpenROAD draws the layout
picture, and ImageMagick shrinks it (`make picture`, and `make picture-large` for the density map).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/` | reference model, top-level testbench, gate-level testbenches, SRAM models |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | floorplan, pins, power grid, scan, placement, clock tree, routing, fill, GDS and view scripts |
| `scripts/` | bump model for sign-off, layout check, clock report, density picture, scan chain extraction, netlist helpers |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | plan, interface, units, integration notes, design review |
| `runs/` | table of runs, a record of each, and the figures of the last whole sign-off (`signoff.csv`) |
| `tests/cases/` | damaged inputs that each own check must fail on |
| `tools/` | everything that names a particular tool |
