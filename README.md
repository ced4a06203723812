# Row encoder

The row encoder is a block of a database-proxy SmartNIC. It takes Arrow record batches from the query
engine on a 512-bit AXI4-Stream, encodes every row as a PostgreSQL DataRow message, packs whole rows into
packets of up to 8 KB and streams them to the TCP offload engine on a 256-bit AXI4-Stream. Software sets the
column types, format codes and packet size for each query over an AHB-Lite slave. The block is built flat
in ASAP7 at 1.0625 GHz (941 ps) with 23 SRAM macros, and the NIC places it twice, once for each 200G port.

<img src="doc/layout.png" width="240" alt="routed layout: staging SRAM columns in the west and middle, packet buffers in the east">

A larger picture with the placement density and the SRAMs named is in [doc/layout_large.png](doc/layout_large.png).

**Status: release 1.1 in progress, not signed off.** The RTL of the second freeze (commit f761410) has had
five repairs of faults seen at the ports (section RTL repairs), and the repaired netlist has a new layout on
the frozen outline (die 207.144 x 309.690 um, core 204.984 x 307.530 um), with decap cells in the fill,
built to GDS with the kit-update ECO on its routed database (`runs/layout_rtl_repairs.rst`). Its base meets
setup and hold in the flow (+7.0 ps at SS, +12.1 ps at FF) and routes clean, and so does its ECO (+15.1 ps,
+12.1 ps). The whole sign-off ran to a verdict at both levels, SIGNOFF OPEN: on the base 27 groups passed
(setup +17.1 ps, hold +9.9 ps), on the ECO level 28 with the frozen check (setup +22.1 ps, hold +11.7 ps,
with the updated extraction), and at both only the goals of string rows, short strings and long strings
are open, as listed in `tb/pending`. Neither level is signed off while those goals miss.

Throughput is now measured over at least 40 full packets a run. On that measure string rows (91 to 93 at
seeds 1 to 64), rows of eight short strings (71 to 74) and long strings (91 to 93) miss the goal of 95 at
every seed, and medium strings (94 to 96) miss it at seed 14 (section Second RTL freeze). The layouts of the freeze's netlist before the repairs, and the whole
sign-off of the ECO level on one of them (SIGNOFF OPEN, with only the short-strings goal open on the
start-up measure of the time), are in `runs/first_pass_second_freeze.rst`.

The open items, each with its figure, are listed in `tb/pending`, and the runs in `runs/`. Release 1.0
(below) stays the signed-off base of record.

## RTL repairs

Five faults of the second freeze's RTL, each seen at the ports, were mended after the freeze. Each has runs
in the project's bench (`tests/bench/tb_string_cases.sv`) that fail on the frozen RTL and pass on the
repaired one, and a run record.

| fault | cause | mend | bench runs | record |
|---|---|---|---|---|
| two batches without rows (dropped or R = 0) while fetch still holds the first one's half: dispatch takes a record twice, pairs later records with the wrong half, mixes string bytes of batches or stops | dispatch found the next record by the half's full flag alone | a record-taken flag for each half, cleared while the half is empty; fetch asserts one take a record | `dropped_fixed`, `dropped_strings`, `empty_fixed`, `empty_strings` | `runs/rtl_repairs_records.rst` |
| a missing or early `arrow_tlast` on the offset engine's last word: that word lands in the other half's offset memory | a framing fault cleared the engine and its queue but not its pending flush | the fault cancels the flush; an assertion holds every offset write to the batch's walk | `framing_missing`, `framing_early` | `runs/rtl_repairs_framing.rst` |
| LANES 3 and 5 send values of earlier rows | the slot ring's tail and write distance wrapped at a power of two, its reads at 4 x LANES slots | both wrap at 4 x LANES | `slot_ring` (at LANES 3 and 5 in `make lane-counts`) | `runs/rtl_repairs_lanes.rst` |
| STATUS reads 0x2 (a queued commit with COMMIT_BUSY 0) as one commit hands over to the next, and after a core reset | `commit_busy` fell a cycle before the queued commit started, and the core's own fetch after a core reset ran without it | COMMIT_BUSY covers the handshake and the queued start; a COMMIT during the core's fetch is taken at once with the registers of its cycle | `commit_status` | `runs/rtl_repairs_commit.rst` |
| 256-byte packets leave the egress idle: 0.90 beats a cycle on workload rows | a packet buffer opened to writes a cycle late, and the packer judged the next cycle by the present buffer flags | a buffer opens in the cycle after its last read issue, and the packer reads the next cycle's flags | `small_packets` (now held to 95 beats in 100 cycles), `small_workload`, `single_rows` | `runs/rtl_repairs_packets.rst` |

At 256-byte packets the three small-packet runs went from 93, 90 and 93 beats in 100 cycles to 99, 95 and
100 at seed 1 (95 to 96 and 100 at seeds 2 to 7). No throughput figure of the locked testbench fell. The
repaired netlist has 129,214 cells and 29,119 flops in one synthesis (commit ad1c6f3), 649 cells and 87 flops
more than the freeze, most of them the commit register's held copy.

## Second RTL freeze

The second freeze is commit f761410. It replaces the string reads of release 1.0 with a byte queue for each
string column in dispatch, fed by bank reads granted by need, with end offsets held as 12 bits, five to a
word, halves released by fetch after their last field, and a string ring in which only the tail of a batch
that overlaps the unread strings of the batch before it waits (units document, section String reads; plan,
section String fetch). The packet buffers' SRAM read registers and the packer's second copy of the lane
bytes are gone (`runs/registers_given_back.rst`).

The throughput runs of the locked testbench send at least 40 full packets each, so that the figures are of
sustained traffic. On the repaired RTL (commit ad1c6f3):

| figure (RTL, locked testbench) | rows a batch | goal | seed 1 | seeds 1 to 64 |
|---|---|---|---|---|
| workload | 64 to 112 | 95 | 98 | 97 to 99 |
| rows of four strings of 0 to 8 bytes and four int32 columns | 32 to 64 | 95 | 93 | 91 to 93 |
| rows of eight strings of 0 to 4 bytes | 16 to 32 | 95 | 71 | 71 to 74 |
| rows of four strings of 9 to 16 bytes | 32 to 64 | 95 | 96 | 94 to 96 |
| rows of four strings of 17 to 64 bytes | 8 to 16 | 95 | 93 | 91 to 93 |

Seed 1 is the sign-off's bench, seeds 1 to 64 `make workload-seeds` (`runs/sustained_rates.rst`). The
repairs moved none of the figures at seed 1 or their ranges over seeds 1 to 8, but for the workload's 98
at every seed on the frozen RTL. String rows, short strings and long strings miss the goal at every seed,
and medium strings miss it at seed 14 alone (94). Short strings miss by 24
points: fetch waits for end-offset words and for the next half while ingest finishes each batch's offsets,
although the staging memories allow 96.0 (plan, section Rates of the specified memories). Rows whose long
strings lie in few columns run slower still (`make shape-rates`, `runs/sustained_rates.rst`):

| shape (all string columns, egress always ready) | rows a batch | seed 1 | seeds 1 to 8 |
|---|---|---|---|
| one column of 64-byte strings | 64 | 84 | 84 |
| one column of 4,096-byte strings | 1 | 71 | 71 |
| four columns of 1,024-byte strings | 1 | 78 | 78 |
| eight columns of 256-byte strings | 2 | 42 | 42 |
| eight columns, 64-byte strings in column 0 and 0 to 4 bytes in the others | 16 | 67 | 66 to 67 |
| nine columns, 64-byte strings in column 0 and the other eight empty | 16 | 22 | 22 |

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
strings from 62 to 95 at seed 1 on the start-up window of the time, and narrowing the windows, which the plan asked for, was not done before the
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

Known limits of the design as it stands (second freeze with the RTL repairs):

* Over at least 40 full packets, string rows read 93 (91 to 93 at seeds 1 to 64), rows of eight short
  strings 71 (71 to 74) and long strings 93 (91 to 93), under the goal of 95 at every seed, and medium
  strings 96 (94 to 96), under the goal at seed 14 (section Second RTL freeze). Fetch reads a word of
  end offsets that two columns share once for each column, and a half is handed over only after ingest
  has written its last offsets, so the lanes idle for want of fields (`runs/string_fetch_rtl.rst`).
  Medium strings lose their extra cycles at seed 14 in the same hand-over, after short batches followed
  by long ones. Long strings lose most of theirs to string queue words that land after their slot is
  dealt, and at seed 36 (91) the window also opens on a packet closed early. Rows whose long
  strings lie in few columns read 22 to 84 (`runs/sustained_rates.rst`).
* At 256-byte packets the workload row reads 95 to 96 beats in 100 cycles at seeds 1 to 7, with no point to
  spare. A packet that ends inside a lane group still waits for the flush of the group's rest, so the
  locked testbench's own small-packet run reads 0.97 beats a cycle (`runs/rtl_repairs_packets.rst`).
* The goals are set at four lanes. At LANES 3 the workload reads 91 to 92 at seeds 1 to 3, under the 94 to
  95 that the plan estimated (section Sizing parameter), and the lane counts 3 and 5 are specified for
  function alone (`runs/rtl_repairs_lanes.rst`).
* Two of the new bench runs hit their hazard only at today's stage depths: the framing runs need the
  faulty batch's last beat on the offset engine's last word, and the runs of batches without rows need
  the egress held for 104 cycles. A change of timing can make them pass without reaching the hazard.
  The assertions added with the repairs (no offset write outside a batch's walk, one take a record) still
  catch it, but the mutant check runs without assertions.
* The netlist misses 941 ps from synthesis on, on dispatch's grant loop (the fill words and the field
  groups behind them, some 37 cell levels), so synthesis aims at what is in reach and every unit comes out
  slower. The layout closes it only by rebuilding logic at the layout tool's high effort. Useful skew does
  not help, since the fill words have no slack after them to lend.
* The netlist has 129,214 cells, 24,336 over release 1.0 and against the hand-off's estimate of about
  48,000; the specification's size limit of 96,000 cells is a ceiling for the plan (the size check allows
  1.5 times it).
* The string fetch departs from the reviewed plan: no stream queue for long strings, no head windows, no
  generation count, two grants a cycle, and the queues in dispatch. One column of long strings alone runs
  slower than in release 1.0 (units document, section String reads).
* A draw of the mutant check at seed 3 caught 25 of 30 mutants of all modules, under the bar of 26, even
  with the project's string bench; the sign-off's own draw caught 30 of 30 and 19 of 20 of the control
  logic. The survivors and why no test reaches them are in `runs/checks_string_fetch.rst`.
* SRAM timing, power and drop rest on the platform's typical-only SRAM views and the plan's SRAM powers, so
  those figures are estimates.

## Open work

* Short strings, string rows and long strings over sustained traffic. A study on the unmerged branch
  study-short-strings (ingest's offset engine at eight offsets a step and a word a cycle, fetch handing a
  half back once its reads are done and skipping rows without reads, staging's flags a cycle earlier)
  measured over 40 packets at seeds 1 to 8: short strings 89 to 91, string rows 95 to 96, long strings 93,
  workload 98 to 99, medium strings 97, in 131,366 synthesized cells (its record
  `runs/study_short_strings.rst` lists what it left unchecked). Short and long strings still miss 95.
* Close timing in the RTL: cut dispatch's grant loop so that synthesis meets the clock, which would take
  the layout off its reliance on rebuilt logic.
* Area: narrow or share the lanes' word selection (the plan's head windows) to come back toward 104,878 cells.

## Targets

The layout of the repaired netlist with decap fill (commits ad1c6f3 and 988c43b), with the flow's figures,
the whole sign-off of each level (SIGNOFF OPEN at both, only the three listed throughput goals open) and the
project's own checks. Throughput figures are of the RTL, over at least 40 full packets a run. The figures of the layouts before the repairs, among them the whole
sign-off of one ECO level, are in `runs/first_pass_second_freeze.rst`.

| target | limit | base | ECO level | run |
|---|---|---|---|---|
| setup, every mode and corner | slack >= 0 | flow +7.0 ps at SS; sign-off +17.1 ps (45 of 45) | flow +15.1 ps at SS; sign-off +22.1 ps (45 of 45) | `runs/layout_rtl_repairs.rst` |
| hold, every mode and corner | slack >= 0 | flow +12.1 ps at FF; sign-off +9.9 ps | flow +12.1 ps at FF; sign-off +11.7 ps | same |
| slew, capacitance | Liberty and SDC limits | passed, 13 of 13 | passed, 13 of 13 | same |
| supply drop | at most 3% | 1.24% VDD, 1.27% VSS at 229.6 mW | 1.24% VDD, 1.28% VSS at 231 mW | same |
| workload throughput | >= 95 | 98 at seed 1; 97 to 99 at seeds 1 to 64 | same RTL | `make workload-seeds`, `runs/sustained_rates.rst` |
| rows of four strings of 0 to 8 bytes and four int32 columns | >= 95 | 93 at seed 1; 91 to 93 at seeds 1 to 64 (open) | same RTL | same |
| rows of eight strings of 0 to 4 bytes | >= 95 (the memories allow 96.0) | 71 at seed 1; 71 to 74 at seeds 1 to 64 (open) | same RTL | same, `runs/rate_bounds.rst` |
| rows of four strings of 9 to 16 bytes | >= 95 | 96 at seed 1; 94 to 96 at seeds 1 to 64 (open at seed 14) | same RTL | same |
| rows of four strings of 17 to 64 bytes | >= 95 | 93 at seed 1; 91 to 93 at seeds 1 to 64 (open) | same RTL | same |
| beats a cycle at 256-byte packets | >= 95 in 100 cycles | 99, 95 and 100 in the three small-packet runs at seed 1 | same RTL | project's bench, `runs/rtl_repairs_packets.rst` |
| coverage | >= 90% of lines and branches | 99.4% of lines, 99.1% of branches by the design's own bench | same RTL | sign-off (lock, design, bench, mutants, coverage at ad1c6f3) |
| mutants | the sign-off's bars | 100% of all modules, 95% of control (one survivor in fetch, proven to change nothing at fetch's ports and registers) | same RTL | same; `make mutant-proof`, `runs/mutant_fetch_fresh.rst` |
| size | 96,000 cells (the size check allows 1.5 times) | 129,214 synthesized cells, 29,119 flops | same netlist | `runs/layout_rtl_repairs.rst` |
| starting utilization | 48% | 48.10% | same outline | `make layout-check` |
| routed utilization | at most 60% | 55.5% | 55.5% by the sign-off's count | `make layout-check`, sign-off |
| SLVT share | <= 32% of cells | 15.2% | not measured | `make layout-check` |
| clock skew over each clock's registers | 75 ps core_clk, 30 ps hclk | 33.8 and 8.9 ps at SS, 28.0 and 6.6 ps at FF | not measured over every register; the sign-off's clock group passed (17.1 ps over core_clk's port registers at SS) | `make clock-report`, sign-off |
| banned instances after the ECO | 0 | | 0 | `make eco-banned-check` |
| ECO against the frozen base | same die, macros, pins and supply wires; exceptions match the change log | | passed; 7 cells moved, all excepted; the sign-off's frozen group passed | `make eco-frozen-check eco-frozen-except-check`, sign-off |
| scan shift, power-up reset of the routed netlist | pass | passed (16 chains, 29,115 flops) | not run | `make scan-sim reset-sim` |
| routing | 0 router markers | 0 | 0 | flow |
| whole sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 groups passed (DRC, LVS, routing, gatesim, equivalence, exceptions among them), goals open | SIGNOFF OPEN: 28 groups passed, goals open | `runs/layout_rtl_repairs.rst` |

## Building

`make ci` is the test command. It runs the testbench, coverage and mutant checks through the sign-off
command, the slot ring at LANES 3 and 5 (`make lane-counts`), the proof of the mutant check's survivor
(`make mutant-proof`), then synthesis, the floorplan, placement, the
floorplan check, the early sign-off run on the placed design and the equivalence proof of the placed
netlist against the RTL. From a clean clone of commit f0825e7, through `.ci/run` with an empty HOME, it
passed in 28 minutes 4 seconds on this machine while the sign-off shared it; the commits after it change
only documents, run records and the open items. A full build from a clean
clone of commit 7c75ad6 repeated that commit's final DEF byte for byte, and the decap fill's rebuild
repeated every stage before the fill byte for byte (`runs/layout_rtl_repairs.rst`).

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
| workload, string rows and the three row shapes at seeds 1 to 64 on the RTL | every figure of every seed at least its sign-off goal | `workload-seeds` |
| the slot ring of the project's bench at LANES 3 and 5 | every row as the model gives it | `lane-counts` |
| the mutant check's survivor in fetch, on the RTL | the mutated copy proven equal to fetch at every output and register, at each lane and at all four | `mutant-proof` |
| banned cells in the ECO | no xp33 or 333-family instance in the ECO's netlist and DEF | `eco-banned-check` |
| ECO against the frozen base | same die, macros, pins and supply wires | `eco-frozen-check` |
| ECO's frozen exceptions | the committed `[frozen]` exceptions match the ECO's change log | `eco-frozen-except-check` |

`make layout-check-cases`, `gatesim-cases`, `clock-report-cases`, `workload-seeds-cases`, `eco-checks-cases`,
`mutant-proof-case`, `kit-update-test` and `eco-replace-test` show each of these checks failing on a damaged copy of its input
(the last one shows the ECO's replacement of banned cells on a copy of the base with banned masters).
`make shape-rates` measures the six long-string shapes at seeds 1 to 8 over at least 40 full packets and
judges no figure; it fails only when a run fails or leaves a figure out (`make shape-rates-cases`).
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
took 42 minutes at 8 threads (the ECO at 4) on the present flow (`make finish views eco eco-views`, from
the floorplan on). At `-j 14` the whole sign-off of the base took 2 hours 12 minutes and that of the ECO
level 2 hours 43 minutes, about two hours of each in the two modes' exception audits, which run side by
side on one core each. Release 1.0's runs, at 105,000 cells, took 86 and 78 minutes.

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
