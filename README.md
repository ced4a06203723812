# Row encoder

The row encoder is a block of a database-proxy SmartNIC. It takes Arrow record batches from the query
engine on a 512-bit AXI4-Stream, encodes every row as a PostgreSQL DataRow message, packs whole rows into
packets of up to 8 KB and streams them to the TCP offload engine on a 256-bit AXI4-Stream. Software sets the
column types, format codes and packet size for each query over an AHB-Lite slave. The block is built flat
in ASAP7 at 1.0625 GHz (941 ps) with 23 SRAM macros, and the NIC places it twice, once for each 200G port.

<img src="doc/layout.png" width="240" alt="routed layout: staging SRAM columns in the west and middle, packet buffers in the east">

A larger picture with the placement density and the SRAMs named is in [doc/layout_large.png](doc/layout_large.png).

**Status: not signed off; open items remain.** The RTL and the outline were frozen at
commit f9f20bb (die 185.112 x 276.480 um, 51,180 um2; core 182.952 x 274.320 um, 50,187 um2, sized at the
48% starting utilization). The string-start change after the freeze was closed again on the same outline
and floorplan, and the layout of commit 2d5f6f7 is the layout freeze for the kit update, which is built as
an ECO on its routed database (`make eco`). The whole sign-off of the base gave SIGNOFF OPEN: every check passed but the string-rows goal, which is open (`runs/signoff_reclosed.rst`). The whole sign-off of the ECO gave SIGNOFF FAIL only on its frozen check, which cannot compare an ECO whose layout equals its start: the kit update needed no cell change on this base. That item is open with a 'tool:' reason, and `make eco-frozen-check` stands in; every other check passed with the updated extraction. The items still open, each
with its figure, are listed in `signoff/pending`, and the runs in `runs/`. After freeze an RTL change needs
a reason from a report, a review or a failing test, given in its commit. Release 1.0 is not made yet,
because open items bar a release.

Known limits of the design as it stands:

* Rows made mostly of strings run below four fields or 32 bytes a cycle. Up to LANES strings of 1 to 8
  bytes start in a cycle, but ingest takes one offsets beat at a time, four lanes offer one string each over
  four banks, and a string of 9 bytes or more starts one a cycle. The testbench measures 81 for rows of four
  short strings and four int32 columns, 55 for rows of eight strings of 0 to 4 bytes and 58 for rows of four
  10-byte strings (`runs/string_starts.rst`, `runs/string_start_cases.rst`, design review T1 to T4).
* The netlist after the string-start change takes 50.16% of the frozen core at the start, against the 48%
  that sized the outline. It has 95,830 cells at LANES = 4, against the hand-off's estimate of about
  48,000; the specification's size limit of 96,000 cells is a ceiling. Three lanes would give 81,216 cells
  and 89 on the workload.
* One control mutant survives the sign-off's mutant check, whose own proof of it is undecided. It changes
  only the format code of string chunks, which no output shows, and a proof on the dispatch unit and its
  lanes finds no output difference (`runs/mutant_93.rst`).
* SRAM timing, power and drop rest on the platform's typical-only SRAM views and the plan's SRAM powers, so
  those figures are estimates.

## Targets

Base: the layout of commit 2d5f6f7 on the installed kit. ECO: the kit update taken on its routed database.
Sign-off figures are from the whole runs recorded in `runs/signoff_reclosed.rst`.

| target | limit | base | ECO | run |
|---|---|---|---|---|
| setup, every mode and corner | slack >= 0 | +27.9 ps at SS (register to register); the bus reset's 941 ps bound +80.1 ps; shift +6.7 ns | +21.8 ps at SS (register to register); the bus reset's bound +65.4 ps | `runs/signoff_reclosed.rst` |
| hold, every mode and corner | slack >= 0 | +9.2 ps at FF in func, +38.5 ps in shift | +10.2 ps at FF in func | `runs/signoff_reclosed.rst` |
| workload throughput | >= 95 | 98 at seed 1, 96 to 98 at seeds 1 to 8 (RTL) | same RTL | `runs/string_starts.rst` |
| rows of four short strings | >= 95 | 81 (open) | same RTL | `runs/string_starts.rst` |
| four fields or 32 bytes a cycle, other string rows | every row shape | 55 for eight strings of 0 to 4 bytes, 58 for four 10-byte strings (open) | same RTL | `runs/string_start_cases.rst` |
| SLVT share | <= 32% of cells | 7.4% of standard cells in the routed layout | 7.4%, the base's cells | `runs/signoff_reclosed.rst` |
| starting utilization | 48% | 50.16% of the frozen core (open; 48.03% at RTL freeze); 57.7% routed, fill aside | the base's | `runs/closure_string_starts.rst` |
| die area | 51,170 to 51,190 um2 | 51,180 um2 | 51,180 um2 | `runs/signoff_reclosed.rst` |
| static IR drop | <= 3% per rail | 1.57% VDD, 1.60% VSS at 207 mW (TT), fed at the bumps | 1.58% VDD, 1.63% VSS at 208 mW (TT) | `runs/signoff_reclosed.rst` |
| clock skew over each clock's registers | 75 ps core_clk, 30 ps hclk (plan) | 35.2 and 18.3 ps at SS, 32.2 and 18.9 ps at FF | the base's tree | `make clock-report` |
| packer occupancy update | one cycle | asserted in every simulation | same RTL | testbench |
| last segment to patched header | <= 7 cycles | asserted in every simulation | same RTL | testbench |
| banned instances after the ECO | 0 | 0 (the base uses no banned cell) | 0 (netlist and DEF) | `runs/eco_reclosed.rst` |
| size | about 48,000 cells | 95,830 cells at LANES = 4 by synthesis | the base's cells | `runs/string_starts.rst` |
| coverage | >= 90% of lines and branches | 99.7% of lines, 99.4% of branches | same RTL | `runs/string_start_cases.rst` |

## Building

`make ci` is the test command. It runs the testbench, coverage and mutant checks through the sign-off
command, then synthesis, the floorplan, placement, the floorplan check, the early sign-off run on the placed
design and the equivalence proof of the placed netlist against the RTL. From a clean checkout of commit
19dcff5 it passed in 12 minutes 44 seconds on this machine, beside a sign-off run on 12 cores.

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
