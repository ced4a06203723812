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
307.530 um, from 48% starting utilization of the frozen netlist. Two layouts of that netlist were built
from the committed files, each to GDS with the kit-update ECO on its routed database, and both route clean
(`runs/first_pass_second_freeze.rst`):

* The first full pass (flow of commit 0b5f304, the layout tool at its default effort) misses 941 ps at SS
  by 45.7 ps in the flow and by 38.7 ps in the sign-off, 53.8 ps after the ECO's updated extraction.
  The whole sign-off of its base gave SIGNOFF OPEN: 26 checks passed, and slack (setup -38.7 ps) and
  the short-strings goal are open. The whole sign-off of its ECO level was not run: the base's run took 4
  hours, and a second one would not have ended within the working session.
* The present flow runs the layout tool at high effort after placement, runs design repair again on the
  extracted wires where a routed pin is over its slew limit, and gives the ECO further repair rounds on
  its extracted wires. Its base meets setup in the flow (+8.7 ps at SS, hold +12.0 ps at FF), and so does
  its ECO (+8.1 ps, hold +12.1 ps). The whole sign-off of the ECO level on this layout gave SIGNOFF OPEN:
  28 checks passed, setup +19.0 ps, hold +11.8 ps, and only the short-strings goal is open. The whole
  sign-off of its base has not run. Its slack and electrical checks, run alone, passed (setup +19.2 ps,
  hold +10.9 ps).
* An RTL change after the freeze on the branch `h-short` (not merged) reaches 99 on short strings at seed 1
  and 96 to 99 at seeds 1 to 8, with the other goals kept, for about 3,400 more cells
  (`runs/short_strings_study.rst` on that branch). Its layout in the present flow meets setup
  (+17.5 ps at SS, +13.9 ps after the ECO, in the flow), and the sign-off's slack and electrical checks,
  run alone on its base, passed (setup +24.1 ps, hold +10.6 ps). Of the sign-off's other checks only the
  bench, coverage and mutant checks ran on it; with two new cases in the project's bench the mutant check
  catches 30 of 30 and 19 of 20 in control, while the locked testbench alone catches 28 of 30.

The open items, each with its figure, are listed in `tb/pending`, and the runs in `runs/`. Release 1.0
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
not the 5% of 941 ps that the freeze asked for, and -51 ps after the clock tree's repair at the layout
tool's default effort; at high effort, which the flow now uses, that repair reaches +18.3 ps
(`runs/first_pass_second_freeze.rst`, section Repair effort). After this freeze an RTL change needs a reason from a report, a review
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
* The netlist misses 941 ps from synthesis on, on dispatch's grant loop (the fill words and the field
  groups behind them, some 37 cell levels), so synthesis aims at what is in reach and every unit comes out
  slower. The layout closes it only by rebuilding logic: at high effort, setup repair after the tree rebuilt
  21,859 cones and the routed layout holds +8.7 ps at SS in the flow; at the default effort it missed by
  45.7 ps. Useful skew does not help, since the fill words have no slack after them to lend.
* The netlist has 128,565 cells, 23,687 over release 1.0 and against the hand-off's estimate of about
  48,000; the specification's size limit of 96,000 cells is a ceiling for the plan (the size check allows
  1.5 times it).
* Three margins of the clock tree are thin in the ECO level's whole sign-off: clock-pin slew 59.1 ps at
  TT against 60, the skew of core_clk's port registers 46.7 ps at SS against 47.05, and a clock skew of
  72.8 ps against the plan's 75. The equivalence of the final netlist with the RTL rests 104 of 90,748
  compare points on random cycles (`runs/first_pass_second_freeze.rst`).
* The string fetch departs from the reviewed plan: no stream queue for long strings, no head windows, no
  generation count, two grants a cycle, and the queues in dispatch. One column of long strings alone runs
  slower than in release 1.0 (units document, section String reads).
* A draw of the mutant check at seed 3 caught 25 of 30 mutants of all modules, under the bar of 26, even
  with the project's string bench; the sign-off's own draw caught 30 of 30 and 19 of 20 of the control
  logic. The survivors and why no test reaches them are in `runs/checks_string_fetch.rst`.
* SRAM timing, power and drop rest on the platform's typical-only SRAM views and the plan's SRAM powers, so
  those figures are estimates.

## Open work

* Run the whole sign-off of the base on the layout of the present flow.
* Take the short-strings change of `h-short` into the RTL as a third freeze, with its two new bench cases,
  and sign off its layout at both levels.
* Close timing in the RTL: cut dispatch's grant loop so that synthesis meets the clock, which would take
  the layout off its reliance on rebuilt logic.
* Area: narrow or share the lanes' word selection (the plan's head windows) to come back toward 104,878 cells.

## Targets

Two layouts of the second freeze's netlist. First pass: the flow of commit 0b5f304, whose base had the
whole sign-off (`signoff run signoff/row_encoder.toml -D build=build --record -j 6`, recorded in
`runs/signoff.csv`); its ECO level had no whole sign-off. Present flow: the layout tool at high effort,
the routed slew round and the ECO's rounds on extracted wires (commit d2bdd99); its ECO level had the
whole sign-off (`signoff run signoff/row_encoder_eco.toml -D build=build --record -j 6`, recorded in
`runs/signoff.csv`), and its base only the slack and electrical checks run alone. Both are in `runs/first_pass_second_freeze.rst`.
Throughput figures are of the RTL, the same for every layout.

| target | limit | first pass, base (whole sign-off) | present flow, ECO level (whole sign-off) and base | run |
|---|---|---|---|---|
| setup, every mode and corner | slack >= 0 | -38.7 ps at SS, dispatch `slot_mode` to `fill_word`; 1,062 of 60,320 ends miss (open in that run) | ECO: +19.0 ps at SS (flow +8.1 ps); base: +19.2 ps (slack alone; flow +8.7 ps) | `runs/first_pass_second_freeze.rst` |
| hold, every mode and corner | slack >= 0 | +10.0 ps at FF in func | ECO: +11.8 ps at FF; base: +10.9 ps (slack alone) | same |
| slew, capacitance | Liberty and SDC limits | passed (electrical, 13 of 13) | ECO: passed, 13 of 13; base: passed (electrical alone) | same |
| workload throughput | >= 95 | 99 at seed 1 (bench 16 of 16); 98 to 99 at seeds 1 to 8 | same RTL | `runs/string_fetch_rtl.rst` |
| rows of four short strings and four int32 columns | >= 95 | 95 at seed 1; 91 to 95 at seeds 1 to 8 (seeds open) | same RTL | same |
| rows of eight strings of 0 to 4 bytes | >= 95 (the memories allow 96.0) | 79 at seed 1; 77 to 82 at seeds 1 to 8 (open) | same RTL | same, `runs/rate_bounds.rst` |
| rows of four strings of 9 to 16 bytes | >= 95 | 97 at seed 1; 96 to 98 at seeds 1 to 8 | same RTL | same |
| rows of four strings of 17 to 64 bytes | >= 95 | 95 at seed 1; 94 to 95 at seeds 1 to 8 (seeds open) | same RTL | same |
| coverage | >= 90% of lines and branches | 99.7% of lines, 99.5% of branches | same RTL | sign-off |
| mutants | the sign-off's bars | 100% of all modules, 95% of control (one survivor in fetch) | same RTL | sign-off |
| size | 96,000 cells (the size check allows 1.5 times) | 128,565 synthesized cells, 29,032 flops (size passed) | same netlist | `doc/area_units.rst` |
| starting utilization | 48% | 47.99% | 47.99% | `make layout-check` |
| routed utilization | at most 60% | 55.7% | 55.3% | `make layout-check` |
| SLVT share | <= 32% of cells | 18.2% | 14.4% | `make layout-check` |
| static IR drop | <= 3% per rail | 1.23% VDD, 1.26% VSS at 218 mW (TT), fed at the bumps | ECO: 1.23% VDD, 1.26% VSS at 218.4 mW | sign-off |
| clock skew over each clock's registers | 75 ps core_clk, 30 ps hclk | 48.0 and 13.4 ps at SS, 40.1 and 24.5 ps at FF | 69.2 and 12.2 ps at SS, 54.5 and 23.3 ps at FF | `make clock-report` |
| banned instances after the ECO | 0 | 0 | 0 | `make eco-banned-check` |
| DRC, LVS, routing | clean | DRC (131 of 651 windows), LVS and routing passed | ECO: DRC (131 of 651 windows), LVS and routing passed | sign-off, flow |

## Building

`make ci` is the test command. It runs the testbench, coverage and mutant checks through the sign-off
command, then synthesis, the floorplan, placement, the floorplan check, the early sign-off run on the placed
design and the equivalence proof of the placed netlist against the RTL. From a clean clone of commit
c480c4f, through `.ci/run` with an empty HOME, it passed in 16 minutes 27 seconds on this machine, while
other runs shared it (and at 3d7a036 in 14 minutes 31 seconds); the commits after it change only the
README.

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
to a cache folder. Keep `BUILD` at that default: each stage's content stamp names its inputs by path, so a
build folder given by another path runs every stage again. On this machine the base flow to GDS and views, the kit update, the ECO and its views
took about 30 minutes at 8 threads (the ECO at 4) on the present flow. The whole sign-off of the first
pass's base, at `-j 6`, took 4 hours 4 minutes, nearly two of them in one exception audit on one core,
and that of the present flow's ECO level 3 hours 35 minutes; release 1.0's runs, at 105,000 cells, took 86 and 78 minutes.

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
