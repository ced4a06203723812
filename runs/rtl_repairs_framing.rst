Framing faults and the offset engine's last word
================================================

A batch dropped for its framing could have its offset engine write one word into the other staging half.
Ingest registers every staging write with the half that ``fill_half`` names in the cycle the write is made.
A framing fault (``arrow_tlast`` missing on the last beat, or present on an earlier one) finishes the batch
at once and ``fill_half`` turns on the next edge. The fault cleared the engine and the offsets queue but not
``pack_flush``, the engine's write of a partly filled last word. When the fault came in the cycle of the
engine's last word, the flush was written one cycle later into the half of the batch before, at the
engine's next address, over end offsets that fetch had still to read.

The fix clears ``pack_flush`` (with ``held_count`` and ``pack_address``) on a framing fault, so the dropped
batch's remaining offset words are dropped with it. An invariant now fails on any offset word written
outside the walk and settle states. We read every other write that can follow a batch's end. The walk's
writes of values, string bytes and validity are made only in the walk state and carry that cycle's half.
A normal end, and an end with an OFFSETS fault, comes only once the engine, its queue and the flush are
idle, and waits in the settle state while they are not. DESCRIPTOR, CAPACITY (oversize included) and column-count faults end in the decide state
before any write. The batch records load on take, on column entry and on finish, each for the half being
filled. None of these needed a change. The units document (section End offsets) now states the rule.

Cases
-----

Both cases use a text string column and an int64 column with the egress always ready. A (16 rows of 1 to
4 bytes) fills half 0, B fills half 1 and is dropped, and C (5 rows) ends the set. Each run checks every row
against the model, then ``ERRORS`` (FRAMING alone) and ``BATCHES_DROPPED`` (1).

.. list-table::
   :header-rows: 1

   * - run
     - B
     - before the fix
     - after the fix
   * - ``framing_missing``
     - 6 rows, no ``arrow_tlast`` on the values beat, then a zero beat with it
     - fail: assertion in dispatch, row 5 of A wrong, 5 rows out
     - pass: 21 rows in 218 cycles
   * - ``framing_early``
     - 16 rows of 3 to 4 bytes, ``arrow_tlast`` on the first of two values beats
     - fail: A's last end offset overwritten, no row out
     - pass: 21 rows in 218 cycles

A probe bound to ingest (in the build folder, not committed) showed the stray word in the missing case:

.. code-block:: text

   cyc 115 framing early 0 missing 1 fill_half 1 flush_next 1 engine_last 1
   cyc 117 offset write half 0 addr 1 data 000000b000000010 state 0 fill_half 0 pack_flush 0

and in the early case at address 3 of half 0 (``0000031000000038`` over A's ``000002500000002c``). Before
the fix the simulator printed:

.. code-block:: text

   ERROR: rtl/dispatch.sv:1252: dispatch freed_below_head: quad 0 bank 2
   ERROR framing_missing: packet 0 (cycles 142 to 147) row 5 (batch 1 row 5) byte 4 of the row, packet byte 139, cycle 146: expected 17, seen 1a
   BENCH FAIL framing_missing: 5 faults
   ERROR framing_early cycle 4104 (3865.730 ns): 0 rows out, 21 expected
   BENCH FAIL framing_early: 2 faults

and after it ``21 rows in 1 packets by cycle 218`` and ``BENCH PASS`` for both. The Verilator build of the
project's bench gives the same verdicts on both RTL versions.

Regression
----------

All 12 runs of the locked testbench and all 7 runs of the project's bench pass in the simulator, before and
after, apart from the two new runs before the fix. The sign-off's bench group passes 16 of 16 items in
Verilator. The figures are unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - throughput
     - 98
     - 98
   * - string rows
     - 93
     - 93
   * - short strings
     - 71
     - 71
   * - medium strings
     - 96
     - 96
   * - long strings
     - 93
     - 93
   * - small packets (project's bench)
     - 92
     - 92

Open items
----------

* The mutant and coverage checks were not run.
* Both cases reach the hazard only because B's last beat lines up with the engine's last word. A change of
  ingest timing can move them off it without a failure, and the new invariant then remains the only check.
* DESCRIPTOR, CAPACITY, OFFSETS and column-count faults were cleared by reading the RTL and by the new
  invariant holding over the regression, not by new directed cases.
* Before the fix, the early case hung with no assertion firing. A's last string ran past its batch's bytes
  and the packet never closed, so only the bench's idle limit caught it.
