# Row encoder

The row encoder is a block of a database-proxy SmartNIC. It takes Arrow record batches from the query
engine on a 512-bit AXI4-Stream, encodes every row as a PostgreSQL DataRow message, packs whole rows into
packets of up to 8 KB and streams them to the TCP offload engine on a 256-bit AXI4-Stream. Software sets the
column types, format codes and packet size for each query over an AHB-Lite slave. The block is built flat
in ASAP7 at 1.0625 GHz (941 ps) with 23 SRAM macros, and the NIC places it twice, once for each 200G port.

<img src="doc/layout.png" width="240" alt="routed layout: staging SRAM columns in the west and middle, packet buffers in the east">

A larger picture with the placement density and the SRAMs named is in [doc/layout_large.png](doc/layout_large.png).

**Status: release 1.1 in progress, not signed off.** The RTL with the new string fetch is frozen at commit
f761410 (the second RTL freeze, below), and its outline is set: die 207.144 x 309.690 um, core 204.984 x
307.530 um, from 48% starting utilization of the frozen netlist. The first full pass of that netlist runs
from the committed files to GDS, with the kit-update ECO on its routed database, and routes clean. Its
timing misses 941 ps by 45.7 ps at SS (53.8 ps after the ECO's updated extraction), because the netlist
misses the clock from synthesis on. SIGNOFF_RESULT_PLACEHOLDER The open items, each with its figure, are listed in
`tb/pending`, and the runs in `runs/` (`runs/first_pass_second_freeze.rst` for this pass). Release 1.0
(below) stays the signed-off base of record.

## Second RTL freeze

The second freeze is commit f761410. It replaces the string reads of release 1.0 with a byte queue for each
string column in dispatch, fed by bank reads granted by need, with end offsets held as 12 bits, five to a
word, halves released by fetch after their last field, and a string ring in which only the tail of a batch
that overlaps the unread strings of the batch before it waits (units document, section String reads; plan,
section String fetch). The packet buffers' SRAM read registers and the packer's second copy of the lane
bytes are gone (`runs/registers_given_back.rst`). Every run of the locked testbench passes on it.

| figure (RTL, locked testbench) | goal | seed 1 | seeds 1 to 8 | release 1.0, seed 1 |
|---|---|---|---|---|
| workload | 95 | 99 | 98 to 99 | 98 |
| rows of four short strings and four int32 columns | 95 | 95 | 91 to 95 | 95 |
| rows of eight strings of 0 to 4 bytes | 95 | 79 | 77 to 82 | 76 |
| rows of four strings of 9 to 16 bytes | 95 | 97 | 96 to 98 | 64 |
| rows of four strings of 17 to 64 bytes | 95 | 95 | 94 to 95 | 62 |

Seed 1 is the sign-off's bench, seeds 1 to 8 `make workload-seeds` (`runs/string_fetch_rtl.rst`). Short
strings miss by 16 points: fetch waits for end-offset words and for the next half while ingest finishes each
batch's offsets, although the staging memories allow 96.0 (plan, section Rates of the specified memories).
String rows miss at five seeds and long strings at four, by 1 to 4 points.

Synthesis by unit against the budget of release 1.0's 104,878 cells (`doc/area_units.rst`, `make
units-synth area-tables` at the freeze):

| unit | release 1.0 cells | second freeze cells | second freeze flops |
|---|---|---|---|
| ingest | 12,111 | 12,850 | 4,249 |
| staging | 3,186 | 2,049 | 738 |
| fetch | 21,125 | 22,265 | 4,522 |
| length | 11,088 | 10,825 | 3,637 |
| dispatch | 24,492 | 50,911 | 10,640 |
| four formatter lanes | 13,631 | 13,464 | 2,628 |
| packer | 9,849 | 8,159 | 587 |
| packet | 5,425 | 4,398 | 1,428 |
| register slave, crossings, resets, clock gates, top | 3,971 | 3,644 | 603 |
| total | 104,878 | 128,565 | 29,032 |

The freeze is 23,687 cells over the budget, all of it in dispatch. There the cells buy the 64 queue words
and each lane's selection of three words from 16 groups with its byte alignment (about 18,800 cells on a
scratch copy without them), the ring of 16 slot records, the two field groups and the queue control
(plan, section String fetch). Throughput came first: the scheme took medium strings from 64 to 97 and long
strings from 62 to 95 at seed 1, and narrowing the windows, which the plan asked for, was not done before the
freeze. Placed timing at SS with scan flops, clock gates, OCV and uncertainty is -293 ps with ideal clocks,
not the 5% of 941 ps that the freeze asked for, and -51 ps after the clock tree's repair
(`runs/first_pass_second_freeze.rst`). After this freeze an RTL change needs a reason from a report, a review
or a failing test, named in its commit.

## Release 1.0

Release 1.0 is commit 6ba3df0, on the layout of ac996ff and its kit-update ECO. The release runs
(`signoff run ... --release`, repeated by `make release`) ran on it for both levels
(`runs/release_1_0.rst`). Its RTL and outline were frozen at commit f9f20bb (die 185.112 x 276.480 um,
sized at 48% starting utilization), and two later string changes were closed on the same outline. After
the release the limits gained goals of 95 for three rows of strings alone, which the release 1.0 RTL meets
at 76, 64 and 62 (`runs/row_shapes.rst`, `runs/signoff_row_shapes.rst`).

| level | release run | what that means |
|---|---|---|
| base | SIGNOFF PASS, 29 checks passed | signed off |
| ECO of the kit update | SIGNOFF FAIL on the frozen check alone, 29 checks passed | **not signed off**: the frozen check is open as a tool item, since the ECO changed no cell and its DEF equals the base's; `make eco-frozen-check` stands in |

The release is not signed off where the pending list of the time had rows: the ECO's frozen check (tool), the string
rates of rows of many short strings and of long strings (string-shapes at the release, since replaced by
the three row-shape goals), and the utilization of the frozen core at the start and when routed
(start-utilization, final-utilization). The commits after it up to f617732 added only the release record,
this entry, the `make release` target and the wording of the frozen item's pending row. The work since then
is described above.

Known limits of the design as it stands (second freeze):

* Rows of eight short strings reach 79, under the goal of 95, and string rows and long strings miss 95 at
  some seeds (above). Fetch reads a word of end offsets that two columns share once for each column, and a
  half is handed over only after ingest has written its last offsets, so the lanes idle for want of fields
  (`runs/string_fetch_rtl.rst`).
* The netlist misses 941 ps from synthesis on, on dispatch's grant path, so synthesis aims at what is in
  reach and every unit comes out slower; the routed layout misses by 45.7 ps, and the layout adds twice the
  setup buffers of release 1.0.
* The netlist has 128,565 cells, 23,687 over release 1.0 and against the hand-off's estimate of about
  48,000; the specification's size limit of 96,000 cells is a ceiling for the plan (the size check allows
  1.5 times it).
* The string fetch departs from the reviewed plan: no stream queue for long strings, no head windows, no
  generation count, two grants a cycle, and the queues in dispatch. One column of long strings alone runs
  slower than in release 1.0 (units document, section String reads).
* SRAM timing, power and drop rest on the platform's typical-only SRAM views and the plan's SRAM powers, so
  those figures are estimates.

## Open work

* Close timing: mend dispatch's grant path first, since synthesis relaxes every path while one misses far.
* Short strings: keep a shared offset word for the next column and let fetch start a half before ingest's
  last offset word, as the counters in `runs/string_fetch_rtl.rst` point to.
* Area: narrow or share the lanes' word selection (the plan's head windows) to come back toward 104,878 cells.
* Run the whole sign-off of the ECO level on this layout (see Status).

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
| layout check of the final DEF | outline, utilization against the 48% start, macro rules, reserved M7 tracks, SLVT share, scan chains and their polarity; a miss listed in `tb/pending` prints as open | `layout-check` |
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
`make string-checks-case` applies thirteen damaged copies of the RTL, one for each assertion of the string
fetch in dispatch, fetch, ingest and the packet buffers (the first queue's whole grant, the wait bound, a
grant to a free slot only, a landing that matches its grant and its half, a word in flight that lands, the
queue depth, the freeing below the head, one release a batch and a half, the string ring, and the packet
buffers' flags), and each must fail its bench run through the named assertion, while the RTL passes the
same runs (runs/checks_string_fetch.rst). The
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
| `model/`, `tb/` | locked reference model, top-level testbench, gate-level testbenches and SRAM models; the open items (`tb/pending`) |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | floorplan, pins, power grid, scan, placement, clock tree, routing, fill, GDS and view scripts |
| `scripts/` | bump model for sign-off, layout check, clock report, density picture, scan chain extraction, netlist helpers |
| `signoff/` | sign-off configuration, locked limits, bump model, ECO exceptions |
| `doc/` | plan, interface, units, integration notes, design review |
| `runs/` | table of runs, a record of each, and the figures of the last whole sign-off (`signoff.csv`) |
| `tests/cases/` | damaged inputs that each own check must fail on |
| `tools/` | everything that names a particular tool |
