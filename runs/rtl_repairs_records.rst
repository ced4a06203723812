Batches without rows: records taken twice
==========================================

The string queues of dispatch take each batch's record from the half that ingest filled, in the order 0, 1,
0 and so on. They found the next record by the half's full flag alone. A batch with no rows, or whose rows
were dropped, is passed over at once, and fetch may still hold its half when the queues come back to it from
the other half. That happens when the batch's marker waits in fetch behind the last fields of the batch
before. The record then looked new and was taken a second time, and from there on each record was paired
with the wrong half. Rows took the string bytes of another batch, or the queues released the strings of a
half that staging did not hold and the block stopped taking descriptors. Two batches without rows in a row
are needed, dropped or empty (R = 0).

The fix gives each half a flag that its record is taken (``record_seen``). It is set when the queues move to
the half's batch and clears while the half is empty, which it is for some cycles between any two of its
batches, because fetch releases a half only after its record is taken. The queues now look only at a full
half whose flag is clear. We checked the other units for the same pattern. Fetch accepts a half by its full
flag and its own taken flag, which its release clears, and its walkers follow tickets. Length and staging
choose no batch by a full flag. Fetch gains a check that the queues take a record at most once while fetch
holds the half (``one_take_a_record``). It fires on the previous dispatch in ``empty_fixed``. The change
stays in the record and half logic of dispatch, away from the slot ring.

Test
----

The project's bench has four new runs, ``dropped_fixed``, ``dropped_strings``, ``empty_fixed`` and
``empty_strings``. A run commits six fixed-width columns (int32 as text, float32, timestamp, int64, int16,
float64) or five columns with two strings, in 256-byte packets. It sends Z (17 or 23 rows, strings empty),
A (4 rows), two batches without rows, then 64, 24, another batch without rows and 10 rows that end the set.
The dropped runs use a descriptor fault (R = 220) and a framing fault (``arrow_tlast`` missing on the last
beat). The egress is held until ingest has taken the second batch without rows and for 104 cycles after,
and is then always ready. Every row is checked against the model, and ``ERRORS``, ``BATCHES_DROPPED`` and
``ROWS_SENT`` are read at the end. The bench's final check now compares ``ERRORS`` with the bits of the
faulty batches that the run sent, which stay 0 in the other runs. Each run takes about 750 cycles when it
passes.

Before the fix (seed 1)::

  dropped_fixed    staging: half 1 released by the string queues while not held
                   ERROR dropped_fixed cycle 6336 (5968.041 ns): 10 rows and 8 beats still out after 6000 cycles
  dropped_strings  ERROR dropped_strings: packet 7 (cycles 510 to 517) row 0 (batch 5 row 0) byte 26 of the row,
                   packet byte 34, cycle 511: expected 58, seen 6e
                   ERROR dropped_strings cycle 6362 (5993.230 ns): BATCHES_DROPPED reads 2, 3 expected
  empty_fixed      staging: half 1 released by the string queues while not held
                   ERROR empty_fixed cycle 6272 (5907.753 ns): 10 rows and 8 beats still out after 6000 cycles
  empty_strings    ERROR empty_strings: packet 7 (cycles 420 to 427) row 0 (batch 5 row 0) byte 26 of the row,
                   packet byte 34, cycle 421: expected 27, seen 6e
                   BENCH FAIL empty_strings: 20 faults

After the fix::

  dropped_fixed    119 rows in 40 packets by cycle 736    BENCH PASS
  dropped_strings  125 rows in 36 packets by cycle 754    BENCH PASS
  empty_fixed      119 rows in 40 packets by cycle 672    BENCH PASS
  empty_strings    125 rows in 35 packets by cycle 656    BENCH PASS

Regression
----------

All runs in the simulator, LANES = 4, before (7de5bb2's RTL) and after (8f38638).

.. list-table::
   :header-rows: 1

   * - runs
     - before
     - after
   * - locked testbench, 12 runs
     - 12 pass
     - 12 pass
   * - project's bench, 5 earlier runs
     - 5 pass
     - 5 pass
   * - project's bench, 4 new runs
     - 4 fail
     - 4 pass
   * - throughput (%)
     - 98
     - 98
   * - string rows, short, medium, long strings (%)
     - 93, 71, 96, 93
     - 93, 71, 96, 93
   * - small packets (%)
     - 92
     - 92

The sign-off's bench group passed 16 of 16 items after the fix, with the same figures. That group runs only
the locked testbench, so we also built the project's bench in Verilator ourselves, as the sign-off does for
the mutant and coverage checks. All nine of its runs pass there after the fix. On the previous RTL the four
new runs fail in Verilator as well, the fixed-width ones at the staging assertion.

Open items
----------

* The new runs reach the fault through a timing that is set for the present pipeline: the row counts of Z,
  the 256-byte packets and the 104-cycle hold. A change in the stages' depths could make them pass without
  a second take. The check in fetch flags a second take in any run of either bench. In sweeps of the hold, a second take often
  left no trace at the ports, because the queues come back into step when fetch releases both halves
  quickly enough.
* The report's own stimulus (egress ready every second cycle, with 26, 15, 64 and 24-row batches) never
  stalled fetch long enough in our runs to reach the fault, so that exact case was not reproduced.
* The mutant and coverage checks, synthesis and layout were not run. The runs were made at LANES = 4 only.
* The runs table of the run records does not list this run yet.
