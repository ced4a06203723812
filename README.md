# Row encoder

The row encoder is a block of a database-proxy SmartNIC. It takes Arrow record batches from the query
engine on a 512-bit AXI4-Stream, encodes every row as a PostgreSQL DataRow message, packs whole rows into
packets of up to 8 KB and streams them to the TCP offload engine on a 256-bit AXI4-Stream. Software sets the
column types, format codes and packet size for each query over an AHB-Lite slave. The block is built flat
in ASAP7 at 1.0625 GHz (941 ps) with 23 SRAM macros, and the NIC places it twice, once for each 200G port.

<img src="doc/layout.png" width="240" alt="routed layout: staging SRAM columns in the west and middle, packet buffers in the east">

A larger picture with the placement density and the SRAMs named is in [doc/layout_large.png](doc/layout_large.png).

**Status: release 1.0 (commit 6ba3df0). The base is signed off (SIGNOFF PASS, also with the release bars); the ECO of the kit update is not, and open items remain.** The RTL and the outline were frozen at
commit f9f20bb (die 185.112 x 276.480 um, 51,180 um2; core 182.952 x 274.320 um, 50,187 um2, sized at the
48% starting utilization). Two changes after the freeze, for string throughput, were closed again on the
same outline and floorplan: the string-start change (layout of 2d5f6f7) and the string-rows changes. The
layout of commit ac996ff is the layout freeze for the kit update, which is built as an ECO on its routed
database (`make eco`). One `make signoff` from a clean checkout of commit 156c254 gave SIGNOFF PASS on the base and
passed every own check (`runs/signoff_string_rows.rst`). The ECO gave SIGNOFF OPEN: every check passed with
the updated extraction but the frozen check, which cannot compare an ECO whose layout equals its start (the
kit update needed no cell change on this base); that item is open with a 'tool:' reason, and
`make eco-frozen-check` stands in. The items still open, each with its figure, are listed in
`signoff/pending`, and the runs in `runs/`. After freeze an RTL change needs a reason from a report, a
review or a failing test, given in its commit.

After the release the specification's limits gained goals of 95 for three rows of strings alone. The
testbench now measures them (`runs/row_shapes.rst`), and the release 1.0 RTL reaches 76, 64 and 62, so they
stand open in `signoff/pending`. One `make signoff` at commit f4ce6d8 then gave SIGNOFF OPEN on the base
with those goals alone open (27 checks passed) and the same figures as the release; the ECO failed the same
goals, which the pending rows then named for the base alone, and its frozen tool item stayed open. Every own
check passed but the seeds check (`runs/signoff_row_shapes.rst`). The plan now derives what the staging memories
allow for every row shape, gives the area of release 1.0 by unit, and holds the reviewed string fetch of the
next release (see below). The only RTL change since the release adds two assertions to dispatch, and
synthesis gives the same netlist.

## Release 1.0

Release 1.0 is commit 6ba3df0, on the layout of ac996ff and its kit-update ECO. The release runs
(`signoff run ... --release`, repeated by `make release`) ran on it for both levels
(`runs/release_1_0.rst`):

| level | release run | what that means |
|---|---|---|
| base | SIGNOFF PASS, 29 checks passed | signed off |
| ECO of the kit update | SIGNOFF FAIL on the frozen check alone, 29 checks passed | **not signed off**: the frozen check is open as a tool item, since the ECO changed no cell and its DEF equals the base's; `make eco-frozen-check` stands in |

The release is not signed off where `signoff/pending` has rows: the ECO's frozen check (tool), the string
rates of rows of many short strings and of long strings (string-shapes at the release, since replaced by
the three row-shape goals), and the utilization of the frozen core at the start and when routed
(start-utilization, final-utilization). The commits after it up to f617732 added only the release record,
this entry, the `make release` target and the wording of the frozen item's pending row. The work since then
is described above.

Known limits of the design as it stands:

* Rows of many short strings, and strings of 9 bytes or more, run below four fields or 32 bytes a cycle.
  The testbench measures 76 for rows of eight strings of 0 to 4 bytes, whose short strings contend for the
  four string banks of a half, 64 for rows of four strings of 9 to 16 bytes, since a string of 9 bytes or
  more starts one a cycle, and 62 for four strings of 17 to 64 bytes (`runs/row_shapes.rst`). The goals of
  95 for these three shapes are open. Rows of eight short strings are also held by the staging memories
  themselves: their end offsets pass a half's offset memory at the lanes' own rate, so every hand-over of a
  half is lost, and no fetch can take them past 87.0 (plan, section Rates of the specified memories). This
  is a limit of the specified memories, and the rate required of that shape is 95% of it, 83; the locked
  goal of 95 asks more and is listed as open with that reason. Rows of four short strings and four int32
  columns reach 95 at seed 1 and 92 to 96 at seeds 2 to 8; the two staging halves are filled and read
  whole, so a large batch after a small one leaves field fetch waiting (`runs/string_rows.rst`, design
  review T3 and T4).
* The netlist after the string changes takes 53.1% of the frozen core at the start and 62.1% routed,
  against the 48% that sized the outline and the 60% that the floorplan keeps for later ECOs. It has
  104,878 cells and 25,442 flops at LANES = 4, against the hand-off's estimate of about 48,000, and fetch
  and dispatch hold 44% of them (plan, section Area budget); the specification's size limit of 96,000
  cells is a ceiling. Three lanes would give 87,880 cells and 94 to 95 on the workload at
  seeds 1 to 8, so they are not yet a candidate for a smaller derivative.
* One control mutant survives the sign-off's mutant check, whose own proof of it is undecided. It changes
  only the format code of string chunks, which no output shows, and a proof on the dispatch unit and its
  lanes finds no output difference (`runs/mutant_93.rst`).
* SRAM timing, power and drop rest on the platform's typical-only SRAM views and the plan's SRAM powers, so
  those figures are estimates.

## Next release

The next release takes every row shape to the requirement, freezes the RTL again and sets the outline from
the 48% starting utilization of that netlist. The plan (`doc/plan.rst`) holds its basis: the rates that the
specified memories allow for the workload, string rows and the three string shapes, with the derivation of
the one bound under 95 (section Rates of the specified memories); the area of release 1.0 by unit, the cells
that the layout adds, and the registers and buffering that could be given back, about 30,600 cells
(section Area budget); and the string fetch that replaces today's string reads, a byte queue for each string
column and a stream queue for long strings, estimated at about 56,000 cells (section String fetch for the
next release). Two passes of design review found nine serious faults in that scheme, now fixed in the plan,
and each of their cases runs as a directed case of the testbench (design review, section String fetch of
the next release). The estimate is more than twice today's dispatch, so the scheme adds area, and its
windows must be narrowed or shared before the next freeze.

## Targets

Base: the layout of commit ac996ff on the installed kit. ECO: the kit update taken on its routed database.
Sign-off figures are from the whole runs of one `make signoff` from a clean checkout of commit 156c254,
recorded in `runs/signoff_string_rows.rst`; the release runs at 6ba3df0 and `make signoff` at f4ce6d8 gave
the same figures (`runs/release_1_0.rst`, `runs/signoff_row_shapes.rst`).

| target | limit | base | ECO | run |
|---|---|---|---|---|
| setup, every mode and corner | slack >= 0 | +27.5 ps at SS (register to register); the bus reset's 941 ps bound +67.1 ps; shift +644 ps | +19.2 ps at SS (register to register), with the updated extraction | `runs/signoff_string_rows.rst` |
| hold, every mode and corner | slack >= 0 | +9.4 ps at FF in func and shift | +10.1 ps at FF in func and shift | `runs/signoff_string_rows.rst` |
| workload throughput | >= 95 | 98 at seed 1, 98 at seeds 1 to 8 (RTL) | same RTL | `runs/string_rows.rst` |
| rows of four short strings and four int32 columns | >= 95 | 95 at seed 1; 92 to 96 at seeds 2 to 8 (RTL) | same RTL | `runs/string_rows.rst` |
| rows of eight strings of 0 to 4 bytes | >= 95 (the memories allow 87.0, so 83 is required) | 76 at seed 1; 72 to 76 at seeds 1 to 8 (RTL, open) | same RTL | `runs/row_shapes.rst`, `runs/rate_bounds.rst` |
| rows of four strings of 9 to 16 bytes | >= 95 | 64 at seed 1; 63 to 66 at seeds 1 to 8 (RTL, open) | same RTL | `runs/row_shapes.rst` |
| rows of four strings of 17 to 64 bytes | >= 95 | 62 at seed 1; 59 to 82 at seeds 1 to 8 (RTL, open) | same RTL | `runs/row_shapes.rst` |
| SLVT share | <= 32% of cells | 7.3% of standard cells in the routed layout | the base's cells | `make layout-check` |
| starting utilization | 48% | 53.1% of the frozen core (open; 48.03% at RTL freeze); 62.1% routed, over the floorplan's 60% (open) | the base's | `runs/closure_string_rows.rst` |
| die area | 51,170 to 51,190 um2 | 51,180 um2 | 51,180 um2 | `runs/signoff_string_rows.rst` |
| static IR drop | <= 3% per rail | 1.50% VDD, 1.69% VSS at 210 mW (TT), fed at the bumps | 1.51% VDD, 1.72% VSS at 211 mW (TT) | `runs/signoff_string_rows.rst` |
| clock skew over each clock's registers | 75 ps core_clk, 30 ps hclk | 24.2 and 7.9 ps at SS, 24.5 and 8.3 ps at FF | the base's tree | `make clock-report` |
| packer occupancy update | one cycle | asserted in every simulation | same RTL | testbench |
| last segment to patched header | <= 7 cycles | asserted in every simulation | same RTL | testbench |
| banned instances after the ECO | 0 | 0 (the base uses no banned cell) | 0 (netlist and DEF) | `make eco-banned-check` |
| size | about 48,000 cells | 104,878 cells and 25,442 flops at LANES = 4 by the synthesis of the release 1.0 RTL (`make synth` at f617732; 104,855 by the sign-off's count at 156c254) | the base's cells | `runs/area_budget.rst` |
| coverage | >= 90% of lines and branches | 99.7% of lines, 99.5% of branches | same RTL | `runs/signoff_string_rows.rst` |

## Building

`make ci` is the test command. It runs the testbench, coverage and mutant checks through the sign-off
command, then synthesis, the floorplan, placement, the floorplan check, the early sign-off run on the placed
design and the equivalence proof of the placed netlist against the RTL. From a clean checkout of commit
9706f9a, through `.ci/run` with an empty HOME, it passed in 12 minutes 55 seconds on this machine.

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
| workload, string rows and the three row shapes at seeds 1 to 8 on the RTL | every figure of every seed at least its sign-off goal | `workload-seeds` |
| banned cells in the ECO | no xp33 or 333-family instance in the ECO's netlist and DEF | `eco-banned-check` |
| ECO against the frozen base | same die, macros, pins and supply wires | `eco-frozen-check` |
| ECO's frozen exceptions | the committed `[frozen]` exceptions match the ECO's change log | `eco-frozen-except-check` |

`make layout-check-cases`, `gatesim-cases`, `clock-report-cases`, `workload-seeds-cases`, `eco-checks-cases`,
`kit-update-test` and `eco-replace-test` show each of these checks failing on a damaged copy of its input
(the last one shows the ECO's replacement of banned cells on a copy of the base with banned masters).
`make grant-order-case` runs the string rows and random runs on copies of the RTL that grant short strings
in lane order or end several batches of one half in a build, and each must fail through dispatch's own
assertion for it (`grant_by_age` or `one_end_a_half`), while the RTL passes the same runs. The
constraints set no slew limit on clock paths, so no clock-slew measurement of our own is needed; the
sign-off's clock check holds clock pins to 60 ps at TT. Build results go to `build/`, which can be a link
to a cache folder. On this machine the base flow to GDS and views, the kit update, the ECO and its views
took 26 minutes at 8 threads, the whole sign-off of the base 86 minutes and that of the ECO 78 minutes
(`make signoff` from a clean checkout of 156c254: 3 hours 13 minutes).

`make release` builds the same stages and runs the whole sign-off of each level again with the release
bars (`--release`), under which an open item fails the run. At 6ba3df0 the base's release run took 76
minutes and the ECO's 81 minutes.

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
