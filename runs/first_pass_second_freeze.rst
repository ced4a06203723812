First full pass of the second RTL freeze
=======================================

The RTL with the string fetch of byte queues was frozen at commit f761410. Synthesis gives 128,565 cells and
29,032 flops (``doc/area_units.rst``), 23,687 cells over release 1.0's 104,878, with a layout estimate of
-220.1 ps. The outline follows from 48% starting utilization of that netlist: die 207.144 x 309.690 um,
core 204.984 x 307.530 um (commit 1f49a69), a 3:2 rectangle taller than wide. All layout runs used 8
threads in one build folder, the ECO 4.

Floorplan and placement
-----------------------

Three runs stopped before detailed routing, and each fix went into the next run.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global route
     - detailed route
   * - 1 (1f49a69)
     - column-end blockages for all four staging columns (release 1.0 had them for one; on the trial
       netlist they took the overflow at the south ends of pair 0 from 11 gcell edges to 5)
     - 14 gcell edges over, along the top edge of the south packet pair
     - not started
   * - 2 (91b1f65)
     - the same blockages beyond both packet macro pairs
     - 4 edges over
     - 1,340, 448, 226 and about 750 markers in four calls, about 600 of them M6 shorts over the
       columns of pair 1; stopped
   * - 3
     - global placement keeps logic out of both staging pairs' channels
     - 11 edges over in the middle, one track each
     - not started
   * - 4 (e9acb76)
     - place density 0.56 in place of 0.62
     - 2 edges over
     - 856, 66 and 0 markers in three calls

In run 2 the global route's map showed M6 at 100% in the gcells over ``u_fixed_1_1``, ``u_fixed_1_2`` and
``u_string_1_0``. M6 is the one horizontal layer over the staging macros, and every wire from a pair's
channel to the logic crosses a column on it. The placer had drawn 596 dispatch cells and 3,310 unnamed
cells into pair 1's channel (and 458 ingest cells into pair 0's), whose further wires crossed the column
again, because the string banks now drive dispatch's queue words without a channel register. Blocking the
channels for global placement left 67 and 73 cells there, and run 4 routed clean.

Stage figures (run 4)
---------------------

::

   placed (ideal clocks): worst u_ingest -293.0 ps, u_dispatch -237.0, u_length -205.7, u_fetch -190.5
   after the tree: setup WNS -306.0 ps; after setup repair -51.1 ps, TNS -43.2 ns at SS; hold +10.0 ps at FF
   global route, repaired: setup WNS -53.8 ps, TNS -42.3 ns; 2 gcell edges over the adjusted capacity
   detailed route call 1: 113 s, 856 violations / call 2: 395 s, 66 / call 3: 437 s, 0
   routed, repaired: setup WNS -45.7 ps, TNS -25.0 ns at SS, hold WNS 12.1 ps in func_fast and shift_fast

The placed timing is -293 ps with ideal clocks, 31% of the clock and far from the 5% that the freeze asked
for. Synthesis misses the clock on the dispatch grant path (about -400 ps at the unit borders), and in that
case it aims only at what is in reach, so every unit's paths come out slower than at release 1.0, whose
placed worst was -63 ps. Repair after the tree brings it to about -50 ps.

.. list-table:: Cells the layout adds (``doc/area_layout.rst``)
   :header-rows: 1

   * - kind
     - release 1.0
     - second freeze, first pass
   * - hold buffers
     - 13,901 (1,094.1 um2)
     - 4,791 (312.4 um2)
   * - of these on scan links
     - 9,498
     - 610
   * - setup buffers
     - 9,230
     - 18,524
   * - logic rebuilt by setup repair
     - 1,521
     - 6,010
   * - tie cells
     - 1,277
     - 166
   * - clock tree buffers and inverters
     - 2,336
     - 1,922
   * - all cells added
     - 27,646
     - 28,147

The hold buffers fell by two thirds with the delay cells and the gate-ordered chains, and the ties by seven
eighths. The setup buffers and rebuilt logic doubled and quadrupled, because the netlist misses the clock.

ECO of the kit update
---------------------

``make eco eco-views`` ran on the routed base. The updated extraction raised the setup miss, and the ECO's
timing repair moved 13 cells and resized others (``build/eco/final/changes.tsv``), with no banned cell
before or after. After the ECO: setup WNS -53.8 ps, TNS -42.1 ns at SS, hold +10.7 ps. Because the ECO now
changes the base, its final DEF is no longer the base's, and ``signoff run signoff/row_encoder_eco.toml
--only frozen`` compared them and passed (5 of 5, 13 placement changes excepted by
``signoff/row_encoder_eco.except.toml``). The tool item that the frozen check had been listed under since
release 1.0 is closed.

Own checks
----------

::

   PASS start_utilization: 47.99% of the core from 128565 synthesized cells and macros (30252.3 um2), target 48.0%
   PASS final_utilization: 55.7% of the core (cells but fill, taps and macros), start 48.0%, at most 60.0%
   PASS slvt_share: 28524 of 156689 standard cells SLVT (18.2%), at most 32%
   PASS core_clk skew at SS: 48.0 ps over 28735 registers, limit 75 ps
   PASS core_clk skew at FF: 40.1 ps over 28735 registers, limit 75 ps
   scan shift: PASS, 16 chains, 29028 flops, 5724 bits compared over 2172 cycles
   reset: PASS, control outputs known from release on
   bump model: signoff/row_encoder.power.toml matches the floorplan
   banned check: PASS: no banned instance
   frozen check: PASS: build/eco/final/row_encoder.def has the base's die, macros, pins and supply wires
   frozen except: signoff/row_encoder_eco.except.toml matches the ECO's change log

Rebuilt in a new checkout
-------------------------

The build folder of these runs was lost with its machine. ``make finish`` from an empty build folder at
commit 255c5b9 (8 threads), then ``make views eco eco-views`` at 0b5f304 (the ECO at 4; the commits between
only pin the ECO's thread count at the 4 it had run at), gave every figure above again: 128,565
cells from synthesis, the same three detailed-route calls (856, 66 and 0 markers), setup -45.7 ps and
hold +12.1 ps routed and repaired, and an ECO that moved the same 13 cells. The own checks above were run again on that build and passed with the same figures. The whole sign-off below ran on it.

Whole sign-off of the first pass
--------------------------------

``signoff run signoff/row_encoder.toml -D build=build --record -j 6 --out build/signoff`` on the rebuilt
first pass, started at commit 0b5f304, took 4 hours 4 minutes (14,618 s; the exception audit of func at
SS alone ran nearly two hours on one core). It wrote the base's figures to ``runs/signoff.csv``:

::

   PASS  lock, size, design, structure, bench (16 of 16), coverage, equiv, crossings, lvs, gatesim, rtl,
         placement, drc, mutants, electrical, parasitics, corners, power, grid, exceptions, constrained,
         clocks (16 of 16), sdc, macros, ir, routing
   OPEN  slack        44 of 45 items passed, 5839 s
           fail setup/func/SS: -0.038682 ns (at least 0), u_dispatch.slot_mode[1]$_DFFE_PP_/QN to
           u_dispatch.fill_word[58]$_DFF_P_/D; 1062 of 60320 endpoints miss, by 11.73 ns in all
   OPEN  goals        4 of 5 items passed, 0 s
           fail bench_short_strings_pct: 79 (at least 95)
   figures: bench_throughput_pct=99 bench_string_rows_pct=95 bench_short_strings_pct=79
   bench_medium_strings_pct=97 bench_long_strings_pct=95 synth_cells=1.2854e+05 die_area_um2=64150
   core_area_um2=63039 cell_area_um2=23980 wire_length_um=1.5954e+06 power_mw=218.22 period_ns=0.941
   setup_slack_ns=-0.038682 hold_slack_ns=0.009997
   SIGNOFF OPEN row_encoder (not signed off): 26 passed; open: slack, goals; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

Other figures of the run: hold +10.0 ps at FF in func; static drop 1.23% on VDD and 1.26% on VSS at
218 mW (TT) from the committed bump model; mutants 100% of all modules and 95% of control logic (survivor
102, a stuck term of ``u_fetch.rw_lane``); coverage 99.7% of lines and 99.5% of branches; DRC on 131 of
651 windows. The equivalence check passed with a note that 70 of 90,748 compare points (in
``u_dispatch.next_mode`` and ``next_stop``) rest on 20,000 random cycles rather than a proof.

The whole sign-off of the ECO level was not run on this layout. At the length of the base's run a second
one would not have ended within the working session, and one whole sign-off runs at a time. The ECO's
frozen check alone passed on the earlier build of this layout (``--only frozen``, 5 of 5), and the
project's ECO checks passed on this one (above).

Repair effort
-------------

After the tree, the worst setup path at SS ran from ``u_dispatch.slot_mode[1]`` to ``u_dispatch.fill_word[19]``
through 37 cells, all SLVT, and was launched 367.2 ps after the clock edge against a capture at 316.6 ps.
It is the grant loop of the string fetch: ``fill_word`` takes ``fill_from`` plus the words granted, and the
grant depends on the slot states that the mode and the fill positions select. In a timing report of the tree
stage's database written by hand (placement parasitics, not kept), about 1,900 of the 2,100 failing ends
were dispatch registers: the field groups, the slot expansion, the fill words
and the ring.

Three changes were tried on the same placed database, each judged after the tree's setup and hold repair
(placement parasitics, SS for setup and FF for hold). The first two were scratch changes of
``flow/cts.tcl`` on a branch that was not kept; the third is the flow's setting ``layout_effort``.

.. list-table::
   :header-rows: 1

   * - change
     - after the tree's repair
     - kept
   * - none (the first pass)
     - setup -51.1 ps, TNS -43.2 ns; hold +10.0 ps
     - 
   * - the layout tool's own tree repair with 50 ps of useful skew and a 70 ps skew bound, before setup
       repair
     - setup -60.8 ps, TNS -40.2 ns; hold +10.0 ps
     - no
   * - the same after setup repair, then setup repair again
     - unchanged: the tool undid its one round (skew 92.3 ps, setup -51.3 ps); the fill words that bind
       have no slack after them to lend
     - no
   * - the layout tool at high effort in every stage that loads the design
     - setup +18.3 ps, TNS 0; hold +10.1 ps; design area 34,526 um2 against 34,868
     - yes

The setting ``layout_effort`` (``flow/config.tcl``) sets the layout tool's effort in every stage that loads
the design, through a hook of the tool settings. At high effort, setup repair after the tree rebuilt 21,859
cones of logic, and the rest of the flow ran as before. The whole flow from placement to the final
database took 24 minutes at 8 threads against 18 at the default. The layout of commit 0440fab, built
from an empty build folder, equals that of the trial run byte for byte (final DEF compared). Stage figures:

::

   after the tree: setup WNS -306.0 ps; after setup repair +18.3 ps, TNS 0 at SS; hold +10.1 ps at FF
   global route, repaired: setup WNS -45.8 ps, TNS -0.3 ns; 1 gcell edge over the adjusted capacity
   detailed route call 1: 108 s, 813 violations / call 2: 342 s, 126 / call 3: 409 s, 0
   routed: setup WNS -26.3 ps, TNS -0.2 ns; hold +6.6 ps
   routed, repaired: setup WNS +8.7 ps, TNS 0 at SS, hold WNS +12.0 ps in func_fast and shift_fast

The ECO of the kit update on this base then missed by 12.8 ps at SS: its repair reached +0.5 ps on the
estimates of the nets it changed, and the routed wires were slower. With a setup margin of 15 ps for that
repair (``eco/eco.tcl``, commit cba71eb) the ECO resized 75 cells, moved 17 and added 2, and holds
+7.9 ps at SS and +12.1 ps of hold after routing. ``signoff/row_encoder_eco.except.toml`` now lists those
17 cells (``make eco-frozen-except``).

.. list-table:: The two layouts of the frozen netlist
   :header-rows: 1

   * - figure
     - first pass (default effort, 0b5f304)
     - high effort (318d90c)
   * - setup at SS, routed and repaired (flow)
     - -45.7 ps, TNS -25.0 ns
     - +8.7 ps, TNS 0
   * - hold at FF (flow)
     - +12.1 ps
     - +12.0 ps
   * - setup at SS after the ECO (flow)
     - -53.8 ps
     - +7.9 ps with the ECO margin (-19.4 ps on the present flow, below)
   * - standard cells routed
     - 156,689
     - 151,486
   * - SLVT share
     - 18.2%
     - 14.4%
   * - routed utilization (cells but fill, taps and macros)
     - 55.7%
     - 55.3%
   * - hold buffers
     - 4,791 (312.4 um2)
     - 5,640 (370.7 um2)
   * - setup buffers; logic rebuilt by setup repair
     - 18,524; 6,010
     - 12,543; 28,629
   * - core_clk register skew at SS / FF (``make clock-report``)
     - 48.0 / 40.1 ps
     - 69.2 / 54.5 ps
   * - ECO changes to the base
     - 13 cells moved, 50 resized
     - 17 moved, 75 resized, 2 added

The project's own checks on the high-effort layout (``make power-sources-check layout-check clock-report
scan-sim reset-sim eco-banned-check eco-frozen-check eco-frozen-except-check`` on its build folder) all
passed: start 47.99%, final 55.3% of the core, 16 scan chains of 29,028 flops shifted, the reset check, no
banned cell, the frozen layout and its exceptions. The register skew of core_clk at SS rose from 48.0 to
69.2 ps, under the plan's limit of 75 ps; the registers that arrive late were not traced.

Sign-off checks on the high-effort layout
-----------------------------------------

``signoff run signoff/row_encoder.toml -D build=BUILD --only slack,clocks,electrical -j 4`` on the
high-effort base (commit 318d90c, before the slew repair below), while the whole sign-off of the first pass
ran:

::

   FAIL  electrical   11 of 13 items passed, 2991 s
           fail slew/func/SS: 2 pins over; worst hold101282/A 0.3963 ns (at most 0.32), hold101285/A 0.3218 ns (at most 0.32)
           fail slew/shift/SS: 2 pins over; worst hold101282/A 0.3963 ns (at most 0.32), hold101285/A 0.3218 ns (at most 0.32)
   FAIL  slack        45 of 46 items passed, 2993 s
           fail pending/*: nothing fails under the pending row row_encoder*:slack: remove the row

Every timing item passed; the one failure of the slack check is the pending row of the first pass's setup
miss, which then left the list. The clocks check was stopped unfinished 62 minutes into the run, to free memory
for the whole run, and has not run on this layout.

The two slow pins are the inputs of hold buffers that routed hold repair put on long write-data nets of
packet buffer 0 (about 220 um from driver to SRAM pin, 68 fF of wire). Design repair before that routing
saw them within the limit, and a second design repair right after hold repair (commit 59ad727) changed
nothing: the final DEF was the same. The routed repair stage now extracts the repaired wires and, where a
pin is over its slew limit, runs design repair on them as a second round, with only its cells placed and
their nets routed again (commit 05e299a). On the same routed database that round found the 2 pins, added 3
cells, resized or moved 6 and rerouted 15 nets, and the stage's own slew report then listed none; setup
stayed at +8.7 ps and hold at +12.0 ps.

The present flow's layout
-------------------------

``make finish views eco eco-views`` from an empty build folder at commit 05e299a (8 threads, the ECO at
4) built the layout of the present flow in about 30 minutes. Its routed repair stage equals the trial on
the copied database byte for byte (repaired DEF compared):

::

   repair: 32 cells added, 26 cells resized or moved, 105 nets rerouted
   pins over the slew limit after the repair: 2
   slew repair: 3 cells added, 6 cells resized or moved, 15 nets rerouted
   routed, repaired: setup WNS 8.7 ps, TNS 0.0 ns at SS, hold WNS 12.0 ps in func_fast and shift_fast

The ECO on this base missed again:

::

   base with updated RC: setup WNS -11.7 ps, TNS -0.1 ns at SS, hold WNS 12.1 ps
   repaired on estimates: setup WNS 9.7 ps
   changes against the base: added 0 removed 0 resized 123 moved 27
   after the ECO: setup WNS -19.4 ps, TNS -0.1 ns at SS, hold WNS 12.1 ps

The margin of 15 ps covered the gap between the repair's estimates and the routed wires on the base
before the slew round (+7.9 ps) but not on this one, whose ECO rerouted 351 nets in place of 203. The ECO
needed a second repair round on its extracted wires, as the base's repair stage has; that was built next
(below), and the figure of +7.9 ps above is not the present flow's.

The project's own checks on this build (``make power-sources-check layout-check clock-report scan-sim
reset-sim eco-banned-check eco-frozen-check eco-frozen-except-check``) all passed: 55.3% routed, SLVT
14.4% (21,794 of 151,489 standard cells), core_clk skew 69.2 ps at SS and 54.5 ps at FF, hclk 12.2 and
23.3 ps, 16 scan chains shifted, the reset check, no banned cell, the frozen layout, and the 27 moved cells
in ``signoff/row_encoder_eco.except.toml``. Cells the layout adds: 5,640 hold buffers (370.7 um2), 12,543
setup buffers, 28,629 cells of rebuilt logic, 166 ties (``doc/area_layout.rst``).

``signoff run signoff/row_encoder.toml -D build=BUILD --only slack,electrical -j 4`` on this base, started
while no whole sign-off ran:

::

   PASS  electrical   13 of 13 items passed, 3110 s
   PASS  slack        45 of 45 items passed, 3112 s
   figures: period_ns=0.941 setup_slack_ns=0.019196 hold_slack_ns=0.010875

The sign-off reads setup at +19.2 ps and hold at +10.9 ps, and no pin over its slew limit. The other checks
of the sign-off, the clocks check among them, have not run on this layout, nor any check of its ECO level.

ECO repair rounds on the extracted wires
----------------------------------------

The ECO (``eco/eco.tcl``, commit d2bdd99) now runs its first round as before (repair on estimates, the
changed cells legalized among the locked ones, their nets routed again), then extracts the routed ECO with
the updated rules and, while setup or hold is missed at any corner, repairs again on those parasitics and
places and routes that round's changes the same way, up to three rounds in all. Only the nets that a round
itself changes are estimated in it.

The build folder of the layout above was kept, but the checkout was new and its stamps named the folder by
its own path, so ``make finish views eco eco-views`` (8 threads, the ECO at 4) ran again from the
floorplan in a new build folder at commit d2bdd99, with the synthesized netlist copied. Its final DEF equals
that of the build above byte for byte, and the base's figures are the same (+8.7 ps, hold +12.0 ps). The
ECO took 273 s:

::

   base with updated RC: setup WNS -11.7 ps, TNS -0.1 ns at SS, hold WNS 12.1 ps
   repaired on estimates: setup WNS 9.7 ps
   round 1: 351 nets to reroute; 3 gcell edges over the adjusted capacity; detailed route 0 violations
   routed after round 1: worst setup -19.4 ps, worst hold 12.1 ps
   round 2, repaired on extracted wires: setup WNS 8.9 ps
   round 2: 116 nets to reroute; 7 gcell edges over the adjusted capacity; detailed route 0 violations
   routed after round 2: worst setup 8.1 ps, worst hold 12.1 ps
   routing violations with fill: 0
   changes against the base: added 0 removed 0 resized 157 moved 34
   after the ECO: setup WNS 8.1 ps, TNS 0.0 ns at SS, hold WNS 12.1 ps, no banned instance

The second round repaired on extracted wires came within 0.8 ps of its routed result, where the first,
on estimates, was 29.1 ps off. ``make eco-frozen-except eco-banned-check eco-frozen-check
eco-frozen-except-check`` then wrote the 34 moved cells into ``signoff/row_encoder_eco.except.toml`` and
passed. The ECO's setup row left ``tb/pending``.

Whole sign-off of the ECO level on the present layout
-----------------------------------------------------

``signoff run signoff/row_encoder_eco.toml -D build=build --record -j 6`` on that build folder, started at
commit d2bdd99, took 3 hours 35 minutes (12,881 s), the exception audit again the longest part. It wrote
the ECO level's figures to ``runs/signoff.csv``:

::

   PASS  frozen       5 of 5 items passed, 676 s
           note: placement: frozen.except allows 34 changes
   PASS  mutants      2 of 2 items passed, 960 s
   PASS  rtl          7 of 7 items passed, 2380 s
           note: not a full proof: 104 of 90748 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 2595 s
           note: the deck ran on 131 of the die's 651 windows; --seed draws others
   PASS  electrical   13 of 13 items passed, 4905 s
   PASS  slack        45 of 45 items passed, 4917 s
   PASS  ir           2 of 2 items passed, 8863 s
   PASS  exceptions   3 of 3 items passed, 12098 s
   PASS  clocks       16 of 16 items passed, 12100 s
   PASS  routing      6 of 6 items passed, 12881 s
   OPEN  goals        4 of 5 items passed, 0 s
           fail bench_short_strings_pct: 79 (at least 95) [open: ...]
   SIGNOFF OPEN row_encoder_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Every check of the layout passed at the ECO level, with the updated rules at every corner. Setup is +19.0 ps
at SS and hold +11.8 ps at FF (func), static drop 1.23% on VDD and 1.26% on VSS at 218.4 mW, the ECO's 157
resized and 34 moved cells against the frozen base, and no router or DRC marker in the windows drawn. The
one open item is the short-strings goal of the RTL, the same as on the base.

Three margins are thin and are listed as weaknesses: the clock pins' slew at TT reads 59.1 ps against 60,
the core_clk port registers' skew at SS 46.7 ps against 47.05, and the run's clock skew figure 72.8 ps
against the plan's 75 ps (the project's clock report reads 69.2 ps at SS on the base). The equivalence of the final netlist and the RTL rests 104 of 90,748 compare points on random
cycles, against 70 on the first pass's base.

The whole sign-off of this layout's base has not run. Its slack and electrical checks passed when run
alone on the earlier build, whose final DEF this build's equals byte for byte (above), and the checks that read only the RTL and bench are the same for both
levels.
