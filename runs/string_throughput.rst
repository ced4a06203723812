String throughput: rows of short strings and workload seeds
============================================================

The requirement is four fields or 32 output bytes a cycle, whichever binds, for every row shape. We
measure it on two row shapes that lean on string starts, on the RTL as frozen (last RTL change f0801c4).
Both fall short, and both shortfalls come from the rule that at most one new string starts in a cycle.

Runs
----

The ``string_rows`` run of the top-level testbench sends rows of four string columns and four binary int32
columns, in batches of 32 to 64 rows, until at least four full 8 KB packets have been queued. Each string
is 0 to 8 bytes long (uniform), 10% of the fields are NULL and half of the NULL strings own bytes that must
be skipped. ``row_tready`` stays at 1. Every byte is checked against the reference model, and the figure is
the workload's: 100 x max(fields / LANES, bytes / 32) / cycles, rounded down, over the egress from its first
to its last beat. The run prints the figure and passes at any value.

::

   signoff run signoff/row_encoder.toml --only lock,design,bench -j 6 --out build/bench_tb   (commit 1e789e7)
   string rows: 528 rows, 5 packets, 36045 bytes, 4224 fields in 1598 cycles with 4 lanes
   FIGURE string_rows_pct 70
   figures: bench_throughput_pct=95 bench_string_rows_pct=70

``make workload-seeds`` runs the workload at seeds 1 to 8 in the four-state simulator, six at a time, and
fails when a seed gives under 95. It failed at commit 62804e8:

::

   workload seeds: 8 of 8 measured, throughput_pct 93 to 96, goal 95; table in build/workload_seeds/seeds.csv
   workload seeds: FAIL, 4 of 8 seeds

``make workload-seeds-cases`` feeds the same check a stand-in simulator that spoils one seed in each case (a
low figure, a crash, a BENCH FAIL, no figure line, two figure lines, no simulator at all), and the check
failed in all six.

The testbench binary that the sign-off builds with Verilator gives the same eight workload figures, and
the four-state simulator gives the same string rows figure.

The new run takes one of the bench's twelve places, so the fixed-value and small-packet runs now run as one
(``+test=values,small``), the second after a reset of both domains and with its generators seeded as if it
ran alone. The twelve runs take 6 to 8 s of simulation in all, against 40 s. Coverage and the mutant check
give the same figures as the CI bench run before the change on the same RTL, with the same 50
mutants drawn, the same 49 caught and the same survivor:

::

   signoff run signoff/row_encoder.toml --only lock,design,bench,mutants,coverage -j 5 --out build/bench_full
   lines     99.689 % (at least 90), 2562 of 2570 covered
   branches  99.401 % (at least 90), 830 of 835 covered
   all       100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
   control   95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   note: survivor 93 (control): rtl/dispatch.sv:812: 'build && starts' inverted ...

The twelve runs also pass in the four-state simulator on the RTL, and on the synthesized and routed netlists
left by a clean-checkout ``make signoff`` of the same RTL, given as BUILD below:

::

   signoff run signoff/row_encoder.toml --only gatesim -D build=BUILD -j 6 --out build/gatesim_tb
   PASS  gatesim      24 of 24 items passed, 367 s

.. list-table::
   :header-rows: 1

   * - run
     - goal
     - RTL of f0801c4
   * - string rows, seed 1
     - 95
     - 70
   * - workload, seed 1 (sign-off bench)
     - 95
     - 95
   * - workload, seeds 2 to 8
     - 95
     - 94, 93, 96, 95, 94, 94, 95

Cause
-----

A string row carries 8 fields and about 68 wire bytes (7 bytes of message header, eight 4-byte lengths, and
on average 14.4 bytes of int32 values and 14.4 string bytes, NULLs having none), so the bound is set by the
bytes at about 2.13 cycles a row.
Dispatch starts at most one string with bytes in a cycle, and the row holds 3.2 of them on average (four
columns, 90% not NULL, eight in nine not empty). That gives about 67% in steady state. The measured 70 is
a little higher because the window opens at the first egress beat, when the first packet has already been
formatted.

The workload row ends with two adjacent strings, so the same rule holds it near 95, and four of the eight
seeds fall below (Workload throughput: dispatch, section Cause).

A change of fetch and dispatch that lets up to LANES strings start in one cycle is to be judged by these
runs, and both must reach 95 on it.

Not checked
-----------

* String rows at seeds other than 1, with ``row_tready`` stalls, and at LANES of 3 or 5.
* The string rows figure is held by no sign-off goal. It is recorded in ``runs/signoff.csv`` as
  ``bench_string_rows_pct``, so the record check holds it to 2% of 70 until the fix is recorded, and the
  shortfall is listed as an open item.
* The workload at seeds 2 to 8 was not simulated on a netlist.
