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
