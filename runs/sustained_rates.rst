Sustained rates of the long-string shapes
=========================================

A string column's bytes pass through that column's own queue, so rows whose long strings lie in one column,
or in more than eight columns, run below the required 95. The ``string_fetch`` run of the top-level
testbench measures six such shapes (Design review, String fetch of the next release, case V1), but each over
a result set of only four full packets' worth of rows. A packet leaves only once it has closed, because its
header holds its byte count, so the window opens after the first packet has been built and a short set
reads high. We measured the same six shapes over sustained traffic in the project's bench.

Measurement
-----------

The bench's ``string_shapes`` run commits each shape in turn and sends its batches back to back, with
``row_tready`` held at 1, until the rows hold at least 40 x 8192 bytes. This is the stopping rule of the
testbench's workload, string-rows and row-shape runs. Every packet is checked against the model. Every
column is a string column, text and binary in turn, in 8192-byte packets, as in the ``string_fetch`` run.

The rate is the window measure of the model's scoreboard, the same function that the testbench's
throughput runs print. The window runs from the first to the last egress beat of the result set, and the
rate is the larger of floor(100 x fields / (4 x cycles)) and floor(100 x bytes / (32 x cycles)), with the
lane count read from INFO. Bytes bind for all six shapes. ``+shape=NAME`` runs one shape alone. The run
prints no verdict on the rates and is not among the sign-off's bench runs, because one seed takes 129,041
core cycles (121 us of simulated time) and 22 s.

``make shape-rates`` runs it at seeds 1 to 8 with a watchdog of 1000 us. It writes
``build/shape_rates/rates.csv`` and fails when a run fails, times out or leaves a shape without exactly one
figure. ``make shape-rates-cases`` checks that it fails on each of these with a stand-in simulator.

.. list-table::
   :header-rows: 1

   * - shape
     - string columns
     - rows a batch
     - string bytes
   * - ``mixed_64``
     - 8
     - 16
     - column 0: 64, columns 1 to 7: 0 to 4
   * - ``one_64``
     - 1
     - 64
     - 64
   * - ``one_4096``
     - 1
     - 1
     - 4,096
   * - ``eight_256``
     - 8
     - 2
     - 256
   * - ``four_1024``
     - 4
     - 1
     - 1,024
   * - ``nine_64``
     - 9
     - 16
     - column 0: 64, columns 1 to 8: none

Results
-------

Both measures were taken at commit e71a798, whose RTL is that of ef58162. The start-up window is the
``string_fetch`` run of the testbench at seed 1 (``+test=string_fetch +fetch_case=1``), first pass with
``row_tready`` at 1.

.. list-table::
   :header-rows: 1

   * - shape
     - start-up window, seed 1
     - sustained, seed 1
     - sustained, seeds 1 to 8
   * - ``mixed_64``
     - 72
     - 67
     - 66 to 67
   * - ``one_64``
     - 88
     - 84
     - 84
   * - ``one_4096``
     - 76
     - 71
     - 71
   * - ``eight_256``
     - 45
     - 42
     - 42
   * - ``four_1024``
     - 80
     - 78
     - 78
   * - ``nine_64``
     - 28
     - 22
     - 22

::

   shape one_4096: 80 packets, 329200 bytes, 80 fields in 14378 cycles with 4 lanes
   FIGURE shape_one_4096 71
   shape nine_64: 41 packets, 329032 bytes, 27648 fields in 45600 cycles with 4 lanes
   FIGURE shape_nine_64 22
   10622 rows in 362 packets by cycle 129041
   BENCH PASS

Sustained traffic reads 2 to 6 points under the start-up window. Only ``mixed_64`` draws its string
lengths. The other five shapes have fixed lengths, and the seed then changes only the bytes, so their
figures are the same at every seed.

Goal shapes and the repaired RTL
--------------------------------

The testbench's own throughput runs now send at least 40 full packets each. ``make workload-seeds`` at
seeds 1 to 8, on the RTL of the second freeze (commit 113fc4a) and on the repaired RTL (commit ad1c6f3):

.. list-table::
   :header-rows: 1

   * - figure
     - rows a batch
     - frozen RTL, seeds 1 to 8
     - repaired RTL, seed 1
     - repaired RTL, seeds 1 to 8
   * - workload
     - 64 to 112
     - 98
     - 98
     - 98 to 99
   * - string rows
     - 32 to 64
     - 91 to 93
     - 93
     - 91 to 93
   * - short strings
     - 16 to 32
     - 71 to 73
     - 71
     - 71 to 73
   * - medium strings
     - 32 to 64
     - 95 to 96
     - 96
     - 95 to 96
   * - long strings
     - 8 to 16
     - 93
     - 93
     - 93

String rows, short strings and long strings miss 95 at every seed. ``make shape-rates`` on the repaired RTL
gave the six long-string figures of the table above at every seed, with ``mixed_64`` at 66 to 67.

Open items
----------

* The stopping rule counts row bytes and not packets. A row of ``one_4096`` or ``four_1024`` fills more
  than half a packet, and ``eight_256`` averages one batch of two rows a packet, so these three shapes send
  about 80 packets of about 4,100 bytes.
* The bench and the testbench draw different random streams, so ``mixed_64`` is not the same draw in the
  two measures. Their clocks also differ (the bench's core half period rounds to 1 ps and its bus clock
  does not drift), but the window counts core cycles and the bus clock only moves the commit ahead of it.
* The sign-off's bench group passed (16 of 16 items) but neither builds nor runs the project's bench, which
  only the mutant and coverage checks run, and those were not run. The bench was built by hand in Verilator
  with the sign-off's options. There ``string_shapes`` at seed 1 gave the six figures above with BENCH PASS,
  ``small_packets`` passed at 92, and the 40 us watchdog still stops ``string_shapes`` without
  ``+watchdog_us``.
* Each simulation keeps two threads busy although the wrapper asks for one, so ``SEEDS_JOBS=2`` used about
  3.3 cores on average over the 96 s of the eight seeds.

Seeds 1 to 64
-------------

Beyond seed 8 two figures fall under what seeds 1 to 8 gave, so the seeds check now runs seeds 1 to 64
(``make workload-seeds``, commit of this section). Run on 2026-12-28 on the RTL of commit ad1c6f3 (the RTL
of the layout in ``layout_rtl_repairs.rst``), three simulations at a time, in 6 minutes 40 seconds. Every
run ended with BENCH PASS.

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - seed 1
     - seeds 1 to 8
     - seeds 1 to 64
     - seeds under the range of seeds 1 to 8
   * - workload
     - 95
     - 98
     - 98 to 99
     - 97 to 99
     - 59 (97)
   * - string rows
     - 95
     - 93
     - 91 to 93
     - 91 to 93
     - none
   * - short strings
     - 95
     - 71
     - 71 to 73
     - 71 to 74
     - none
   * - medium strings
     - 95
     - 96
     - 95 to 96
     - 94 to 96
     - 14 (94)
   * - long strings
     - 95
     - 93
     - 93
     - 91 to 93
     - 11, 12, 21, 28, 42, 56, 60 (92); 36, 59 (91)

::

   seed 14: throughput_pct 98, string_rows_pct 91, short_strings_pct 73, medium_strings_pct 94, long_strings_pct 93: FAIL (string_rows_pct under 95, short_strings_pct under 95, medium_strings_pct under 95, long_strings_pct under 95)
   seed 59: throughput_pct 97, string_rows_pct 91, short_strings_pct 72, medium_strings_pct 96, long_strings_pct 91: FAIL (string_rows_pct under 95, short_strings_pct under 95, long_strings_pct under 95)
   workload seeds: medium_strings_pct 94 to 96 over 64 of 64 seeds, goal 95
   workload seeds: long_strings_pct 91 to 93 over 64 of 64 seeds, goal 95
   workload seeds: FAIL, 64 of 64 seeds

Medium strings miss the goal at seed 14 alone, and the sign-off's bench (seed 1) reads 96, so the miss is
listed with the seeds check's open item. String rows, short strings and long strings miss at every seed,
as before. No RTL was changed for these figures.

Where the cycles go
~~~~~~~~~~~~~~~~~~~

We traced the two low draws with a temporary probe in a scratch copy of the top level (not committed) that
logged the egress, packer, lanes, dispatch, length, fetch and ingest each cycle. The probed runs gave the
same figures as plain runs (medium strings 96 and 94, long strings 93 and 91). Lost cycles are the window's
cycles less bytes / 32, and each idle egress wait was shared over the packer's stalls during that packet's
fill and traced back through the lanes to dispatch and fetch. That sharing is an attribution, not a
proof.

.. list-table::
   :header-rows: 1

   * - lost cycles
     - medium, seed 1
     - medium, seed 14
     - long, seed 1
     - long, seed 36
   * - fetch waits for the next half, its refill and its first end offsets
     - 108
     - 293
     - 0
     - 20
   * - string queue word not landed when the slot is dealt
     - 137
     - 138
     - 596
     - 589
   * - window opens on a short packet
     - 0
     - 0
     - 0
     - 207
   * - packet boundaries and batch ends
     - 112
     - 114
     - 126
     - 131
   * - total (window cycles)
     - 356 (10,715)
     - 545 (10,826)
     - 722 (11,004)
     - 946 (11,260)

* Medium strings at seed 14 read 94.97. Of the 189 cycles more than at seed 1, 185 are at batch
  hand-overs: fetch has no half to read while ingest is still writing the next batch's string bytes, and
  then row 0 waits for its end-offset words and the length and dispatch pipelines refill. The draw has 23
  batches of more than 1.3 times the rows of the batch before (17 at seed 1), and every wait over 3 cycles
  follows a batch of 32 to 47 rows with one of 51 to 64 rows.
* Long strings at seed 36 start with a batch of 8 rows and fetch takes the next batch 97 cycles later, so
  length closes the first packet early at 49 words (``force_close`` after its 64-cycle grace). The window
  opens on that short packet and the egress then waits about 230 cycles for the second one. Without this
  start the seed loses about 740 cycles against 722 at seed 1. At both seeds the steady loss is string
  queue words that land after their slot is dealt, while 80% of the string banks' read slots are used.
  The unused slots fall mostly where a queue is held from grants while the lanes sit on one of its slots,
  or where a grant run ends early; that these cause the late words was inferred and not shown.
