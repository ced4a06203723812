Directed cases for several string starts a cycle
================================================

We added directed stimulus for the corner cases of the string-start change (Several string starts a cycle)
that the random and rate runs reach seldom or never. Every case is checked byte for byte against the model,
and a hang ends in the bench's idle timeout or its watchdog, so no case can pass by stopping. The bench
still has twelve runs: the cases run after the errors run (``+test=errors,string_starts``) and three rate
probes after the string-rows run (``+test=string_rows,string_rates``).

Cases
-----

Each sequence runs once back to back and once with ingress gaps (20%, up to 4 beats) and ``row_tready``
stalls (30%, up to 12 cycles).

.. list-table::
   :header-rows: 1

   * - case
     - stimulus
     - result (RTL of 722a218)
   * - short strings that start in one word of one bank
     - one string column of 1-byte strings whose bytes follow the row number, batches of 128, 4, 5 and 37
       rows, then 2-byte strings
     - pass
   * - short strings that share banks at fixed lane priority
     - one string column of 3-byte strings numbered the same way, batches of 128, 64, 7 and 45 rows
     - pass
   * - a batch dropped after its first string column's bytes were written
     - columns string, int32, string and int16. A good batch, then a 100-row batch with a fault in the second
       string column or at its end (an offset under the one before, a first offset of 3, a last offset over
       the descriptor length, ``arrow_tlast`` inside the second column's bytes, ``arrow_tlast`` two beats
       late), then three good batches, so that both halves are reused. ``ERRORS`` and
       ``BATCHES_DROPPED`` are checked after each
     - pass
   * - batches of no rows before strings
     - a batch of no rows, then strings, two batches of no rows in a row, and a batch of no rows after a
       dropped batch
     - pass
   * - a batch that ends on an offsets beat
     - one string column, or an int32 column and a string column, with all strings empty (15, 3, 16 and
       12 rows), each followed at once by a batch of 1 to 8 byte strings, and two such batches before a
       batch of 1 to 20 byte strings
     - pass
   * - a half whose only strings lie in word 0, reused by a batch whose first string-byte beat writes words
       0 to 3
     - an int32 column and a string column. Batches of 64 rows with one string in word 0 (in the last row
       or the first), batches whose string bytes are 32 bytes (words 0 to 3 in one beat), longer batches,
       and once a batch of no rows between them to shift the halves
     - pass

A scratch copy of dispatch (not committed) that also granted a lane whose string starts in the word of lane
0's granted string, so that both share one aligner, failed the new cases at the first row of the first
batch (``expected 01, seen 08``), so the 1-byte case does reach the grant rule. A probe bound to ingest in
another scratch build counted, in the cases run, 68 cycles in which ingest waited in the settle state for
the offset engine (no other run reaches it) and 74 string-byte beats held for the release of a half.

Rates
-----

The string-rates run prints the workload's formula for three row shapes as plain ``rate`` lines, not as
``FIGURE`` lines, because the record check fails on a bench figure that the run record does not hold. Seed
1, LANES = 4, four full packets a shape, no gaps or stalls:

.. list-table::
   :header-rows: 1

   * - shape
     - batches
     - result
   * - eight strings of 0 to 4 bytes, 10% NULL
     - 32 rows
     - 55 (5,120 fields in 2,291 cycles)
   * - four strings of 10 bytes
     - 64 rows
     - 58 (36,328 bytes in 1,943 cycles)
   * - string rows (as the string-rows run)
     - 32 rows
     - 80 (4,096 fields in 1,344 cycles)

The eight-string row reaches 55, far under the plan's estimate of about 91 at best, so for this row the
plan's figures are not met by the design as built. Strings of 10 bytes keep the 32-byte reads and the
one-start rule, so four of them take at least four cycles a row. String rows in 32-row batches give 80
against 81 for batches of 32 to 64 rows.

Results
-------

::

   signoff run signoff/row_encoder.toml --only lock,design,bench -j 5 --out build/bench_tb2
   PASS  bench        16 of 16 items passed, 34 s
   figures: bench_throughput_pct=98 bench_string_rows_pct=81

   signoff run signoff/row_encoder.toml --only lock,design,bench,mutants,coverage -j 5 --out build/bench_full
   lines     99.709 % (at least 90), 2740 of 2748 covered
   branches  99.436 % (at least 90), 882 of 887 covered
   all       100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   control   95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   note: survivor 93 (control): rtl/dispatch.sv:1090: 'build && starts' inverted ...

.. list-table::
   :header-rows: 1

   * - measure
     - before (bench of d99363b)
     - after
   * - lines
     - 2740 of 2748
     - 2740 of 2748
   * - branches
     - 881 of 887
     - 882 of 887
   * - mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20

The branch gained is the settle state's wait for the offset engine (``ingest.sv`` line 702), which the batch
that ends on an offsets beat reaches. The survivor is the same control mutant as before.

The runs together took 7.1 s of simulation (``rtl_simulation_s``), of which the errors run with the cases
took about 1 s and the string-rows run with the rates about 0.5 s.

Not checked
-----------

* The cases run at seed 1 only, and with LANES = 4.
* No case puts a short string at the end of a half's string space.
* The rate shapes have no goal, so a drop in them fails nothing.
