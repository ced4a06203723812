Whole sign-off with the row-shape goals
=======================================

The limits gained goals of 95 for three rows of strings alone after release 1.0. ``make signoff`` ran in
the build folder at commit f4ce6d8, whose RTL differs from the release's only by two assertions in dispatch.
Synthesis ran again (25 s) and gave the same netlist, 104,878 cells, so every layout stage kept its
database, and the ECO stage ran again on the same routed base in 92 s with no cell changed. The two whole
sign-offs and the own checks followed, 3 hours 6 minutes in all.

Sign-off
--------

::

   signoff run signoff/row_encoder.toml -D build=build --record --out build/signoff
   PASS  gatesim      24 of 24 items passed, 724 s
   PASS  slack        45 of 45 items passed, 1668 s
   PASS  routing      6 of 6 items passed, 5050 s
   OPEN  goals        4 of 7 items passed, 0 s
           fail bench_short_strings_pct: 76 (at least 95) [open: ...]
           fail bench_medium_strings_pct: 64 (at least 95) [open: ...]
           fail bench_long_strings_pct: 62 (at least 95) [open: ...]
   SIGNOFF OPEN row_encoder (not signed off): 27 passed; open: goals

   signoff run signoff/row_encoder_eco.toml -D build=build --record --out build/signoff_eco
   OPEN  frozen       0 of 1 items passed, 55 s
   FAIL  goals        4 of 7 items passed, 0 s
   SIGNOFF FAIL row_encoder_eco (not signed off): 27 passed; failed: goals; open: frozen

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - setup at SS
     - +27.5 ps
     - +19.2 ps (updated extraction)
   * - hold at FF, func and shift
     - +9.4 ps
     - +10.1 ps
   * - power at TT
     - 210.4 mW
     - 211.2 mW
   * - workload, string rows
     - 98, 95
     - 98, 95
   * - short, medium and long strings
     - 76, 64, 62
     - 76, 64, 62
   * - coverage, mutants
     - pass (lines and branches over 90%), 2 of 2
     - pass, 2 of 2

Every figure but the three new ones equals that of the release runs (``runs/release_1_0.rst``). The ECO
failed its goals because the pending rows named the base alone (``row_encoder:goals:...``). They now name
both levels (``row_encoder*:goals:...``), and a run of the ECO's lock, design, bench and goals checks then
listed the three goals as open. The whole ECO run was not repeated, so its verdict with the corrected rows
(SIGNOFF OPEN on the goals and the frozen tool item) is inferred from that partial run.

Own checks
----------

All passed but the seeds check, which fails as listed in ``signoff/pending``:

::

   bump model: signoff/row_encoder.power.toml matches the floorplan
   PASS core_clk skew at SS: 24.2 ps over 25145 registers, limit 75 ps
   PASS core_clk skew at FF: 24.5 ps over 25145 registers, limit 75 ps
   scan shift: PASS, 16 chains, 25438 flops, 5490 bits compared over 1933 cycles
   reset: PASS, control outputs known from release on
   workload seeds: throughput_pct 98 to 98 over 8 of 8 seeds, goal 95
   workload seeds: string_rows_pct 92 to 96 over 8 of 8 seeds, goal 95
   workload seeds: short_strings_pct 72 to 76 over 8 of 8 seeds, goal 95
   workload seeds: medium_strings_pct 63 to 66 over 8 of 8 seeds, goal 95
   workload seeds: long_strings_pct 59 to 82 over 8 of 8 seeds, goal 95
   workload seeds: FAIL, 8 of 8 seeds
   banned check: PASS: no banned instance
   frozen check: PASS: build/eco/final/row_encoder.def has the base's die, macros, pins and supply wires

The layout check printed start and final utilization as open (53.11% and 62.1%), as listed.

Not run
-------

The run used the bench of f4ce6d8, which has the directed string-fetch cases 1 to 23. Cases 24 to 44 came
later. With them, the sign-off's bench and gate-level checks passed again on the same netlists
(``--only lock,design,bench`` and ``--only gatesim``, 547 s), and CI ran the bench, mutant and coverage
checks.
