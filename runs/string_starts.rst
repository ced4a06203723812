Several string starts a cycle
=============================

The string-rows run gave 70 and the workload fell under 95 at four of the seeds 2 to 8, because at most
one new string started in a cycle (String throughput: rows of short strings and workload seeds, section
Cause). This record covers the RTL change that lifts that rule for strings of up to 8 bytes, from commit
05ae04f to 722a218.

Cause
-----

Every string with bytes took one 32-byte read of the four string banks from 4 bytes before its start, and
one read went out a cycle. A row of four short strings in four columns needs four reads in different parts
of the string space, so it took four cycles where the lanes take one.

Fix
---

* Dispatch reads a string of 1 to 8 bytes as its one or two words, with each string bank addressed on its
  own, and writes the aligned bytes into the field's queue entry, or into a port register while the field
  waits at the dispatch port. The field is then built like a fixed-width field, so any number of them start
  in a cycle, and a field whose bytes land in the cycle of its build takes them from the landing path.
  Strings of more than 8 bytes keep the 32-byte reads and the one-start rule.
* Word reads and string reads take turns from a register. A third hold saves a landed string read before a
  word read of its half overwrites the channel.
* Ingest copies an offsets beat into an offset engine in one cycle and writes its words while the
  following beats go to the other memories.
* A half is free for the next batch once fetch has released it. That batch's string bytes wait until
  dispatch has released the batch before it, whose last row can wait in the length stage for the next
  batch. Before, ingest, fetch and dispatch took turns on every batch.

The measures of the first two points came from rate probes in scratch copies of the RTL (not committed):
with the words of each string read only from the field queue, short strings waited at the head of the
window in 327 of 2,363 cycles and the workload fell to 84. Reading them at the port gave 96, and keeping
the landed bytes in a port register while the field waits gave the rest.

Cases
-----

.. list-table::
   :header-rows: 1

   * - case
     - handling
     - runs that reach it
   * - several short strings whose words share a bank at different addresses
     - the later one in lane order waits for a later cycle; its queue entry is not taken before it lands
     - string_rows (four string columns), random, workload
   * - a NULL string that owns bytes
     - not read at all, and the next string of its column is read from its own start
     - string_rows (half of the NULLs own bytes), random (0 to 100%), errors and core_reset (50%)
   * - a short string across a word boundary, and from bank 3 into bank 0 of the next address
     - both words are read in the same cycle, and the bank's aligner takes the pair
     - every run with strings of 1 to 8 bytes
   * - a string at the end of a half's string space
     - a string's last word is inside the space, so no word read passes word 511; string reads that run past
       the end wrap in the half and their extra bytes are not used, as before
     - errors (a batch of exactly 4,096 string bytes, 16-byte strings); no run puts a short string there
   * - a batch end
     - word reads of two halves never go out together, the head waits for the bytes of its own half, and a
       new batch's string bytes wait for the release of the batch before it in the half
     - string_rows (batches of 32 to 64 rows), workload, random, errors (dropped batches and markers)
   * - a core reset with strings in flight
     - the word-read pipeline, the port and queue flags, the holds and the offset engine are cleared by the
       reset, and a landing after the reset finds no valid flight
     - core_reset (resets at many depths, strings of 0 to 60 bytes), hclk_reset, reset_gap
   * - a framing fault while the offset engine writes
     - the engine stops with the dropped batch, before the next batch takes the half
     - errors

Results
-------

RTL simulation, Verilator through the sign-off bench, LANES = 4:

::

   signoff run signoff/row_encoder.toml --only lock,design,bench,mutants,coverage -j 6 --out build/bench_full
   PASS  bench        16 of 16 items passed, 51 s
   lines     99.709 % (at least 90), 2740 of 2748 covered
   branches  99.324 % (at least 90), 881 of 887 covered
   all       100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   control   95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   PASS  mutants      2 of 2 items passed, 303 s
   note: survivor 93 (control): rtl/dispatch.sv:1090: 'build && starts' inverted ...
   figures: bench_throughput_pct=98 bench_string_rows_pct=81

   make workload-seeds     (four-state simulator)
   workload seeds: 8 of 8 measured, throughput_pct 96 to 98, goal 95
   workload seeds: PASS

The survivor is the same control mutant as before, at its new line. The run was made on the RTL of
722a218. Among the lines not covered, the offset engine's wait in the settle state (ingest.sv line 702) is
new: a batch has so far always ended with the engine's last word already written. A run at 8ddcfb7 had also
found the hold pointer's branch for two places unreachable, which 722a218 removed.

.. list-table::
   :header-rows: 1

   * - measure
     - before (RTL of f0801c4)
     - after
   * - string rows, seed 1
     - 70
     - 81
   * - string rows, seeds 2 to 4
     -
     - 81, 79, 81
   * - workload, seed 1
     - 95
     - 98
   * - workload, seeds 2 to 8
     - 94, 93, 96, 95, 94, 94, 95
     - 98, 97, 98, 97, 98, 96, 98
   * - workload and string rows at LANES = 3, seed 1
     - 91 and not run
     - 89 and 92
   * - synthesis, LANES = 4
     - 88,219 cells
     - 95,830 cells, layout estimate met with 1 ps

The LANES = 3 figures come from a copy of the RTL whose top has ``LANES = 3`` as its default, built the way
the sign-off bench builds it. The testbench instantiates the top with its default, so ``make LANES=3``
reaches only synthesis and the equivalence proof. ``make synth LANES=3 BUILD=build/lanes3`` gives 81,216
cells, with the layout estimate met with 6 ps.

What still holds the string-rows run
------------------------------------

The egress allows 2.13 cycles a row, and the run now takes about 2.6 in field fetch, the length stage and
dispatch while a batch is open. A scratch copy in which word reads ignored bank conflicts gave 83 instead
of 81. The rest comes from two places:

* Ingest fills a batch at about 2.1 to 2.4 cycles a row. The offset engine holds one beat, so a string
  column's offsets beats follow each other at four cycles each, and the first string-byte beat of a batch
  still waits for the release of the batch before it in the half.
* The columns of a batch keep the same distance in the string space, so two columns whose bases lie in the
  same bank contend for it on every row, and one queue lane offers one string a cycle.

A second offsets beat in the engine, about 600 cells, was left out because the design would then pass
the locked limit of 96,000 cells. The engine itself costs about 1,200 cells by synthesis (94,619 cells
without it) and gains one point on the string-rows run (80 without it) and on workload seed 6.

Synthesis of the same RTL moves by a few hundred cells with small edits: commit 8ddcfb7 gave 95,388 cells
and 722a218, which only removed a branch, 95,830. The ideal-clock slack of the report swings between
-90 and -500 ps for the same reason, since it leaves high-fanout nets unbuffered. The synthesis
estimate of the layout, which buffers them, is the figure to go by, and it is met with 1 to 6 ps.

Not checked
-----------

* No layout was run. Synthesis gives an area of 24,956 um2 against 23,884 um2 before, so the starting
  utilization of the frozen core rises from 48.0% to about 50.2%, and whether the layout closes in the
  frozen die at 941 ps is not known.
* The eight-string row of the plan's table has no testbench run.
* String rows with ``row_tready`` stalls, and at LANES = 5.
