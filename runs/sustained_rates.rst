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
