String rows at the egress rate
==============================

After the string-start change the string-rows run of the sign-off bench gave 81 against its goal of 95
(``runs/string_starts.rst``), and the string-rates probes gave 55 for eight strings of 0 to 4 bytes and 58
for four 10-byte strings. This record covers the second attempt on that goal, commits 19482e1 to 9eb29aa.

Cause
-----

We bound probe modules into scratch simulations of the string-rows run (seed 1, not committed) that count,
cycle by cycle, what each unit waits for. Three things held the run, one behind the other:

* Field fetch. Its request walker read fixed-width words and end offsets, and cut a group before a second
  offset read in the same cycle. Every fourth row starts a new offset word in all four string columns, so
  the walker took 1,387 cycles for the run's 528 rows, 310 of them with a single field.
* Ingest. The offset engine held one offsets beat, so the beats of a string column came at up to one in
  four cycles, and the string bytes of a batch waited for dispatch to release the batch before it in the
  same half (125 of 958 walk cycles).
* Dispatch. Short-string reads were granted in lane order from a queue of four input groups. The head row
  often waited for a string of a higher lane that had lost its banks to younger strings, and each batch
  hand-over in fetch drained the queue. At the advances of the lanes, 297 of 1,126 took a partial group.

Fix
---

* Fetch reads end offsets in a walker of its own, in the order the fields use them, and the request walker
  reads fixed-width words only (19482e1). The offset queue has eight entries (8c2a277).
* Ingest queues two offsets beats ahead of the offset engine, and places a batch's strings after the last
  batch's strings in its half, around the half's 512 words, so that their bytes go at once when both
  batches fit (ab838f6, 9eb29aa).
* Dispatch holds eight input groups and grants short-string offers oldest first, in an order registered
  from the offers' ages in the cycle before. The oldest unread string of each lane is found as a one-hot
  pick from the head row onward, which keeps the search and the grant within the cycle (82b3b55).

A first version of the grant order ranked each offer against the grants of the same cycle. Synthesis then
missed the clock by 795 ps on ``grant_rank`` and, with the clock out of reach, relaxed every other path
(packer -811 ps, lanes -748 ps), so it was not kept. Ranks from the ages alone gave the same figures within
a point.

Results
-------

Simulation of the top-level testbench (the sign-off bench's runs, and its string-rates probes):

.. list-table::
   :header-rows: 1

   * - measure
     - before (ddf09d6)
     - 19482e1
     - ab838f6
     - 82b3b55
     - 8c2a277 and after
   * - string rows, seed 1
     - 81
     - 81
     - 84
     - 95
     - 95
   * - string rows, seeds 2 to 8
     - 81, 79, 81, 80, 79, 79, 78
     -
     -
     -
     - 94, 93, 96, 95, 93, 94, 92
   * - string rows in 32-row batches
     - 80
     - 80
     - 83
     - 97
     - 97
   * - eight strings of 0 to 4 bytes
     - 55
     - 58
     - 58
     - 59
     - 79 (75 to 81 at seeds 2 to 8)
   * - four 10-byte strings
     - 58
     - 58
     - 58
     - 58
     - 58
   * - workload, seeds 1 to 8
     - 96 to 98
     -
     -
     -
     - 98 at every seed
   * - cells (synthesis)
     - 95,830
     -
     -
     -
     - 104,573
   * - start utilization of the frozen core
     - 50.16%
     -
     -
     -
     - 53.0% (26,609.5 um2 with the macros)

Sign-off bench on the RTL of 8c2a277::

   signoff run signoff/row_encoder.toml --only lock,design,bench,mutants,coverage -j 6
   PASS  bench        16 of 16 items passed, 74 s
   PASS  coverage     5 of 5 items passed, 90 s
   PASS  mutants      2 of 2 items passed, 391 s
         note: survivor 94 (control): rtl/dispatch.sv:1148: 'build && starts' inverted ...
   figures: bench_throughput_pct=98 bench_string_rows_pct=95

The survivor is the mutant of ``open_format`` that ``runs/mutant_93.rst`` describes, at a new line number.

With ``LANES = 3`` (a copy of the RTL whose top has 3 as its default, as in ``runs/string_starts.rst``)
the workload gives 95 at seeds 1, 3, 5, 6 and 8 and 94 at seeds 2, 4 and 7, and synthesis gives 87,880
cells with the layout estimate missed by 77 ps. Three lanes are therefore not yet a candidate for a smaller
derivative.

Review
------

The changed rules went through a design review by someone who had no part in them, with directed cases in
the testbench (design review, section String placement and offset prefetch). It found one serious fault:
a batch of no rows, or a dropped one, reset the half's string placement while dispatch still read the
batch before it, so the next batch could overwrite unread strings. The ``string_reuse`` case failed on the
RTL of 8c2a277 and passes after 9eb29aa.

Not done, and weaknesses
------------------------

* The string-rows goal holds at seed 1 with no point to spare, and seeds 2 to 8 give 92 to 96. What is
  left is mostly the hand-over between staging halves: ingest takes 1.6 cycles a row and fetch 2.0, so a
  64-row batch after a 32-row one leaves fetch waiting, and the dispatch queue rides over only part of it.
* Eight short strings (79) and four 10-byte strings (58) stay below the requirement. Strings of 9 to 12
  bytes on the word path and two offers a lane were built on the RTL of ddf09d6 in a separate branch
  (h-t34, not merged): 58 to 73 for ten-byte strings, 55 to 56 for eight short strings, 2,647 more cells.
  They do not apply to the present dispatch, and the frozen outline has little room left for them.
* The grant order was checked only by the rate figures. A copy that granted in lane order passed every
  bench run (string rows 91, eight strings 63), so a fault there would show only in the sign-off goal.
  Dispatch now asserts the order, and the same copy fails the string rows run on it.
* The layout is not part of this record (``runs/closure_string_rows.rst``).
