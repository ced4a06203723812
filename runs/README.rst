Runs
====

One row for each run that decided something. Figures are at SS with 5% OCV and 28 ps of setup
uncertainty, with ideal clocks before the clock tree. Size is the cell count of the netlist, or the standard-cell area without taps or fill.
Each run has a record in this folder.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - size
     - record
   * - sizing, LANES 3 / 4 / 5
     - 031bea6 and uncommitted front units
     - synthesis
     - -337 / -398 / -551 (estimate)
     -
     -
     -
     -
     - 71,680 / 85,069 / 98,358 cells
     - sizing.rst
   * - first placement, LANES 4
     - 031bea6 and uncommitted front units
     - global placement
     - -447.7
     - -132.0
     - not run
     - not run
     - not run
     - 12,675 um2
     - first_placement.rst
   * - workload throughput
     - d5da5bf, then 924cbe5
     - RTL simulation
     -
     -
     -
     -
     -
     -
     - workload_throughput.rst
   * - second timing round, LANES 4
     - 74b2578
     - global placement
     - -37.5
     - -0.26
     - not run
     - not run
     - not run
     - 88,017 cells
     - placed_timing.rst
   * - dry run after placement, LANES 4
     - 3751f55 and uncommitted fetch and ingest edits
     - routed, GDS, views
     - -53.3
     - -3.2
     - +3.1 ps at FF
     - 0 edges before repair, 4 after
     - 0 router markers
     - 85,980 cells
     - route_dry_run.rst
   * - flow to routing on the current netlist
     - 7c2691d
     - detailed route, not clean
     - +10.5 at global route
     - 0.0
     - +10.6 ps at FF (global route)
     - 3 edges after repair
     - 784 router markers
     - 88,017 cells
     - route_dry_run.rst
   * - macro pin access fix
     - 859891b (RTL of 7c2691d)
     - routed, GDS, views
     - +30.9
     - 0.0
     - +2.7 ps at FF
     - 4 edges after repair
     - 0 router markers
     - 88,017 cells
     - macro_pin_access.rst
   * - first whole sign-off
     - 859891b
     - sign-off, FAIL
     - +38.8 (sign-off)
     - 0.0
     - +1.7 ps at FF (sign-off)
     - 4 edges after repair
     - 0 router markers
     - 87,994 cells
     - signoff_first.rst
   * - frozen outline, port buffers, full M5 grid
     - fb2c68c
     - routed, GDS, views
     - +13.4
     - 0.0
     - +6.9 ps at FF
     - 1 edge after repair
     - 0 router markers
     - 88,219 cells
     - signoff_frozen.rst
   * - surviving mutant 93
     - a0f2375
     - proof on the dispatch unit and lanes
     -
     -
     -
     -
     -
     -
     - mutant_93.rst
   * - clock skew of the signed-off layout
     - e7b6f50 (layout of fb2c68c)
     - clock report at SS and FF
     - +13.4
     - 0.0
     - +6.9 ps at FF
     -
     -
     - 21,170 core_clk registers
     - clock_skew.rst
   * - string rows and workload seeds
     - 1e789e7 and 62804e8 (RTL of f0801c4)
     - RTL simulation
     -
     -
     -
     -
     -
     -
     - string_throughput.rst
   * - first ECO of the kit update
     - 2278d2c
     - ECO routed, GDS, views
     - +3.1 (+12.9 sign-off)
     - 0.0
     - +10.1 ps at FF (+6.4 sign-off)
     - no new edge
     - 0 router markers
     - 88,274 cells
     - eco_first.rst
   * - several string starts a cycle, LANES 4 (and 3)
     - 05ae04f to 722a218
     - RTL simulation, synthesis
     -
     -
     -
     -
     -
     - 95,830 cells (81,216 at LANES 3)
     - string_starts.rst
   * - string-start cases and rate probes, LANES 4
     - a14c76e
     - RTL simulation
     -
     -
     -
     -
     -
     -
     - string_start_cases.rst
   * - string-start RTL closed on the frozen outline
     - d99363b, repair stage of 2d5f6f7
     - routed, repaired on extracted wires, GDS, views
     - +14.0
     - 0.0
     - +11.9 ps at FF
     - 10 edges, then 7 after repair
     - 0 router markers
     - 95,830 cells (50.16% start, 57.7% routed)
     - closure_string_starts.rst
   * - ECO of the kit update on the re-closed layout
     - 2d5f6f7
     - ECO routed, GDS, views
     - +10.3
     - 0.0
     - +11.5 ps at FF
     - no new edge
     - 0 router markers
     - no cell changed
     - eco_reclosed.rst
   * - whole sign-off of the base and of its ECO
     - 2d5f6f7
     - SIGNOFF OPEN (base), SIGNOFF FAIL on the frozen check alone (ECO)
     - +27.9 / +21.8
     - 0.0
     - +9.2 / +10.2 ps at FF
     -
     - DRC, LVS and routing clean
     - 95,807 cells by the sign-off's synthesis count
     - signoff_reclosed.rst
   * - string-rows changes, rate probes and review cases, LANES 4
     - 19482e1 to 9eb29aa
     - RTL simulation
     -
     -
     -
     -
     -
     - 104,573 cells by synthesis
     - string_rows.rst
   * - string-rows RTL closed on the frozen outline
     - ac996ff
     - routed, repaired on extracted wires, GDS, views, ECO
     - +14.9
     - 0.0
     - +9.5 ps at FF
     - 15 edges, then 8 with the column-end blockages
     - 0 router markers (3 after the first call)
     - 104,573 cells (53.1% start, 62.1% routed)
     - closure_string_rows.rst
   * - make signoff from a clean checkout: base and ECO
     - 156c254
     - SIGNOFF PASS (base), SIGNOFF OPEN on the frozen tool item alone (ECO); own checks pass
     - +27.5 / +19.2
     - 0.0
     - +9.4 / +10.1 ps at FF
     -
     - DRC (seeds 1 to 4), LVS and routing clean
     - 104,855 cells by the sign-off's synthesis count
     - signoff_string_rows.rst
   * - release runs (--release): base and ECO
     - 6ba3df0
     - SIGNOFF PASS (base), SIGNOFF FAIL on the frozen tool item alone (ECO)
     - +27.5 / +19.2
     - 0.0
     - +9.4 / +10.1 ps at FF
     -
     - DRC, LVS and routing clean
     - 104,855 cells by the sign-off's synthesis count
     - release_1_0.rst
   * - row-shape runs and the seeds check, LANES 4
     - 78611c5, 0bb6fb6 (RTL of fa45e4f)
     - RTL simulation
     -
     -
     -
     -
     -
     -
     - row_shapes.rst
   * - area budget by unit, and cells added by the layout
     - f617732 (RTL of release 1.0)
     - synthesis with unit borders; stage DEFs of the release layout
     -
     -
     -
     -
     -
     - 104,878 cells, 25,442 flops; 132,501 routed standard cells
     - area_budget.rst
   * - rates of the specified memories, five row shapes
     - 70f3215
     - rate model
     -
     -
     -
     -
     -
     -
     - rate_bounds.rst
   * - string fetch review cases, LANES 4
     - 7271a1d (RTL of 9eb29aa)
     - RTL simulation
     -
     -
     -
     -
     -
     -
     - string_fetch_cases.rst
   * - make signoff with the row-shape goals: base and ECO
     - f4ce6d8
     - SIGNOFF OPEN on the row-shape goals (base), SIGNOFF FAIL on the same goals and the frozen tool item (ECO)
     - +27.5 / +19.2
     - 0.0
     - +9.4 / +10.1 ps at FF
     -
     - DRC, LVS and routing clean
     - 104,855 cells by the sign-off's synthesis count
     - signoff_row_shapes.rst
   * - gate-ordered scan chains, shared ties, delay cells for hold, outline from the netlist
     - a8129b1 (A), 72e29d6 (C, D), b54d83e (E, F)
     - tree stage (C, D), global route stopped on 11 edges (E), routed, repaired, GDS (A, F)
     - +22.8 after the tree, +25.3 routed (F)
     - 0.0
     - +10.0 ps at FF after the tree, +12.0 routed (F)
     - 1 edge after repair (F), 11 (E)
     - 0 router markers (A, F)
     - 104,648 cells (47.98% start, 54.2% routed)
     - scan_order_ties_library.rst
   * - string fetch in the RTL, LANES 4
     - e21efd8
     - RTL simulation and synthesis
     - -498 (estimate)
     -
     -
     -
     -
     - 132,903 cells
     - string_fetch_rtl.rst
   * - registers given back outside the string fetch
     - cba563a, 0368db5
     - synthesis, placement, tree stage
     - +20.6 placed through the packet change, -31.4 through the packer change
     -
     -
     -
     -
     - 104,878 to 101,007 cells
     - registers_given_back.rst
   * - first full pass of the second RTL freeze, base and ECO
     - e9acb76
     - routed, repaired, GDS, views, ECO, sign-off
     - -45.7 routed, -53.8 after the ECO
     - -25.0
     - +12.1 ps at FF
     - 2 edges after placement changes (11, 14, 4 and 11 before)
     - 0 router markers
     - 128,565 cells (47.99% start, 55.7% routed)
     - first_pass_second_freeze.rst
   * - checks of the string fetch: damaged copies, mutant draws 1 to 3, coverage
     - f761410
     - RTL simulation
     -
     -
     -
     -
     -
     -
     - checks_string_fetch.rst
   * - whole sign-off of the first pass, base (rebuilt in a new checkout)
     - 0b5f304
     - sign-off: SIGNOFF OPEN, 26 passed, slack and goals open
     - -38.7
     - -11.7
     - +10.0 ps at FF
     -
     - DRC, LVS and routing passed
     - 128,542 cells by the sign-off's count
     - first_pass_second_freeze.rst
   * - layout tool at high effort after placement, ECO setup margin, routed slew round
     - 0440fab to 05e299a
     - routed, repaired, GDS, views, ECO; sign-off slack and electrical alone
     - +8.7 routed; -19.4 after the ECO
     - 0.0; -0.1 after the ECO
     - +12.0 ps at FF
     - 1 edge after repair
     - 0 router markers
     - 151,489 standard cells routed (55.3%)
     - first_pass_second_freeze.rst
   * - ECO repair rounds on extracted wires; whole sign-off of the ECO level on the present layout
     - d2bdd99
     - ECO, views; sign-off: SIGNOFF OPEN, 28 passed, the short-strings goal open
     - +8.1 after the ECO in the flow; +19.0 in the sign-off
     - 0.0
     - +11.8 ps at FF
     - 7 edges in the ECO's second round
     - 0 router markers; DRC, LVS and routing passed
     - 157 cells resized and 34 moved by the ECO
     - first_pass_second_freeze.rst
   * - RTL repairs (records taken twice, framing, slot ring at LANES 3 and 5, commit status, small
       packets); throughput over at least 40 full packets a run
     - ad1c6f3
     - RTL: bench, mutants and coverage passed; seeds 1 to 8; long-string shapes
     - -349 (synthesis, ideal clocks)
     -
     -
     -
     -
     - 129,214 cells, 29,119 flops
     - rtl_repairs_records.rst, rtl_repairs_framing.rst, rtl_repairs_lanes.rst, rtl_repairs_commit.rst,
       rtl_repairs_packets.rst, sustained_rates.rst
   * - layout of the repaired netlist, with the routing stage's longer last call
     - 7c75ad6
     - final, views, ECO and its views; sign-off slack and electrical checks alone
     - +7.3 in the flow; +14.2 after the ECO
     - 0.0
     - +12.0 ps at FF (ECO +12.1 ps)
     - 3 edges after repair
     - 0 router markers (4 calls, the last of 40 iterations)
     - 152,418 standard cells routed (55.5%)
     - layout_rtl_repairs.rst
   * - whole sign-off of the repaired base, stopped at 5 h 33 min in the exception audits
     - 0c8a3e6 (layout of 7c75ad6)
     - sign-off: 21 groups passed, none failed, 8 not reported, no verdict
     - slack passed (45 of 45)
     -
     - passed
     -
     - passed on 131 of 651 windows
     - same layout
     - layout_rtl_repairs.rst
   * - decap fill, widest first, then plain fillers; every stage rebuilt
     - 988c43b
     - final, views, ECO and its views; sign-off DRC alone
     - +7.0 in the flow; +15.1 after the ECO
     - 0.0
     - +12.1 ps at FF (ECO +12.1 ps)
     - 3 edges after repair
     - 0 router markers; DRC alone passed on 131 of 651 windows
     - 360,398 instances, 197,436 of them fill (was 1,113,293 and 950,337)
     - layout_rtl_repairs.rst
   * - whole sign-off of the base with decap fill
     - 988c43b
     - sign-off: SIGNOFF OPEN, 27 passed, the goals of string rows, short strings and long strings open, in 2 h 12 min
     - +17.1 in the sign-off (45 of 45)
     - 0.0
     - +9.9 ps at FF
     -
     - DRC, LVS and routing passed
     - 129,191 cells by the sign-off's count
     - layout_rtl_repairs.rst
   * - whole sign-off of the ECO level on the base with decap fill
     - fdbcd9c (layout of 988c43b)
     - sign-off: SIGNOFF OPEN, 28 passed, the same three goals open, in 2 h 43 min
     - +22.1 in the sign-off (45 of 45)
     - 0.0
     - +11.7 ps at FF
     -
     - DRC, LVS, routing and frozen passed
     - 7 cells moved, all excepted
     - layout_rtl_repairs.rst
   * - proof of the mutant check's survivor in fetch
     - 0c8a3e6
     - RTL: 5 of 5 proofs equal, 2 of 2 damaged copies found different
     -
     -
     -
     -
     -
     -
     - mutant_fetch_fresh.rst
   * - seeds check at seeds 1 to 64; trace of medium strings at seed 14 and long strings at seed 36
     - f0825e7 (RTL of ad1c6f3)
     - RTL simulation: every run BENCH PASS; workload 97 to 99, string rows 91 to 93, short strings 71 to 74,
       medium strings 94 to 96, long strings 91 to 93
     -
     -
     -
     -
     -
     -
     - sustained_rates.rst
