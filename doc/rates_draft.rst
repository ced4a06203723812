Rates allowed by the memories
=============================

The requirement is four fields or 32 output bytes a cycle, whichever binds. We measure it as the testbench
does: floor(100 x max(fields / LANES, egress bytes / 32) / cycles), with cycles counted from the first to the
last egress beat and the packet headers counted as egress bytes. Here we derive, for five row shapes, what
each part allows when it runs at the rate of its memories and ports under ideal control, and what the whole
pipeline then allows with strict ping-pong of the two staging halves. A limit of the present fetch or
dispatch design does not enter. Every figure below comes from ``python3 scripts/rate_bounds.py
--sensitivity`` at commit f7e66ce (20,000 batches a shape, fixed seeds, 200 testbench-length sets), unless it
is plain arithmetic on the mean sizes.

Model
-----

Each part has the ports given in the interface document (sections Ingress framing, Staging capacity, Rate and
Throughput) and in the units document (section Staging memory map):

* ingest takes one 512-bit beat a cycle. A batch is a descriptor beat, then each column's buffers in Arrow
  order, every buffer padded to whole 64-byte beats. A beat goes to the queue of its memory, which holds two
  beats, and is written from the next cycle. The fixed-width banks and the string banks of a half take four
  words a cycle (a full beat takes two cycles, a beat of at most four words one), the offset memory of a half
  one word of four end offsets a cycle, and the validity memory, shared by the halves, one word a cycle;
* fetch reads a half from the cycle after its last write, four fixed-width words, four string words, one
  offset word and one validity word a cycle. A batch takes F cycles, the read count of its busiest memory,
  spread evenly over its rows. Read data are usable three cycles after the address;
* a half takes a new descriptor three cycles after its last read address, when that read's data are usable.
  Halves are filled and read in turn, one at a time;
* eight groups of four fields may wait between fetch and the lanes. The lanes take four slots a cycle as a
  fluid across rows. A packet leaves once it has closed, and the two 8 KB packet buffers allow one packet to
  fill while the other drains, so the lanes can run up to about one packet ahead of the egress.

A row takes these lane slots and wire bytes:

.. list-table::
   :header-rows: 1

   * - field
     - lane slots
     - wire bytes
   * - NULL
     - 1
     - 4
   * - fixed width
     - 1
     - 4 + 2, 4 or 8 (binary), 4 + 1 to 6 or 1 to 11 (text)
   * - string of n bytes
     - 1 for n up to 12, one more for each further 16 bytes
     - 4 + n
   * - row header
     - 0
     - 7

Uniform int32 values print as 9.98 characters on average and int16 values as 5.16. Offsets take
ceil(R / 4) words a string column at ingest and at fetch, and this rounding shows wherever the offset memory
is busy.

Hand-over
~~~~~~~~~

With I the ingest window of a batch (descriptor to last write), F its fetch reads and w the wait of fetch
before a batch, the fetch of batch n + 1 waits for the other half to be released by batch n - 1, written
again and handed over:

    w(n + 1) = max(0, I(n + 1) + 2 - F(n) - w(n))

The 2 is the three-cycle read latency less the cycle in which fetch would start anyway. The sum of F + w over
the batches is the row "staging halves, strict ping-pong" below. It is what the halves allow when neither the
bus nor the downstream ever holds fetch back, so the pipeline can only be slower.

Results
-------

Cycles a row, with the percentage of the requirement that each part alone allows in parentheses:

.. list-table::
   :header-rows: 1

   * - cycles a row
     - workload
     - string rows
     - short strings
     - medium strings
     - long strings
   * - requirement
     - 2.997
     - 2.121
     - 2.000
     - 2.284
     - 5.785
   * - ingest, bus beats
     - 1.094 (274)
     - 1.050 (202)
     - 1.415 (141)
     - 1.139 (200)
     - 3.147 (184)
   * - ingest, busiest memory
     - 1.090 (275)
     - 1.030 (206)
     - 2.118 (94)
     - 1.603 (142)
     - 5.223 (111)
   * - ingest, halves always free
     - 1.887 (159)
     - 1.445 (147)
     - 1.939 (103)
     - 1.693 (135)
     - 5.107 (113)
   * - ingest window, descriptor to last write
     - 1.942 (154)
     - 1.539 (138)
     - 2.244 (89)
     - 1.787 (128)
     - 5.482 (106)
   * - fetch, busiest memory
     - 1.090 (275)
     - 1.030 (206)
     - 2.118 (94)
     - 1.579 (145)
     - 5.129 (113)
   * - staging halves, strict ping-pong
     - 1.596 (188)
     - 1.386 (153)
     - 2.411 (83)
     - 1.855 (123)
     - 5.896 (98)
   * - lanes
     - 2.163 (139)
     - 2.000 (106)
     - 2.000 (100)
     - 1.500 (152)
     - 3.249 (178)
   * - egress
     - 3.002 (100)
     - 2.125 (100)
     - 1.673 (120)
     - 2.288 (100)
     - 5.796 (100)
   * - binding part alone
     - egress
     - egress
     - staging halves
     - egress
     - staging halves
   * - next part alone and its margin
     - lanes, 39%
     - lanes, 6%
     - fetch, 14%
     - staging halves, 23%
     - egress, 2%
   * - pipeline, steady state (unrounded)
     - 3.002, 99 (99.8)
     - 2.130, 99 (99.6)
     - 2.425, 82 (82.5)
     - 2.288, 99 (99.8)
     - 5.969, 96 (96.9)
   * - testbench-length sets, mean (range)
     - 99.0 (99 to 99)
     - 98.9 (97 to 99)
     - 89.2 (84 to 94)
     - 99.0 (97 to 99)
     - 96.5 (89 to 99)

The busiest ingest memory is the fixed-width banks for the workload, the offset memory for string rows and
short strings, and the string banks for the medium and long strings. "Halves always free" runs ingest over
both halves in turn with no wait for fetch, so the two offset memories then work side by side.

Fixed costs
~~~~~~~~~~~

Means a batch, or a packet for the egress:

.. list-table::
   :header-rows: 1

   * - per batch or packet
     - workload
     - string rows
     - short strings
     - medium strings
     - long strings
   * - rows
     - 87.95
     - 48.00
     - 23.98
     - 47.90
     - 12.00
   * - bus beats
     - 96.24
     - 50.40
     - 33.93
     - 54.57
     - 37.75
   * - validity beats
     - 8
     - 8
     - 8
     - 0
     - 0
   * - padding, beats past descriptor and bytes / 64
     - 11.27
     - 12.94
     - 14.31
     - 3.92
     - 3.15
   * - offset words
     - 44.71
     - 49.46
     - 50.79
     - 49.38
     - 13.33
   * - offset words past R / 4 a string column
     - 0.73
     - 1.46
     - 2.84
     - 1.47
     - 1.34
   * - validity words
     - 15.84
     - 8
     - 8
     - 0
     - 0
   * - ingest window past the busiest memory
     - 74.94
     - 24.39
     - 3.00
     - 8.80
     - 3.11
   * - fetch reads
     - 95.87
     - 49.46
     - 50.79
     - 75.66
     - 61.53
   * - fetch wait for ingest (pipeline)
     - 1.37
     - 2.13
     - 7.05
     - 9.93
     - 9.72
   * - egress bytes a packet, header included
     - 8143.68
     - 8157.88
     - 8163.72
     - 8155.20
     - 8096.95
   * - egress beats a packet past row bytes / 32
     - 0.71
     - 0.71
     - 0.68
     - 0.70
     - 0.72

Every batch pays the descriptor beat, and every column with a bitmap one validity beat and one or two
validity words. The ingest window of the workload is long because the two-beat queues tie the bus to the
fixed-width banks, and the string-byte beats can only follow the fixed-width ones. It does not bind. The
egress pays the 8-byte header and about half a beat of the partial last beat on every packet, 0.3% in all.

Shapes
------

Workload
~~~~~~~~

A row takes 7 + 8 x 4 + 0.9 x (9.98 + 4 + 5.16 + 8 + 8 + 8 + 16 + 4) = 95.8 wire bytes, or 2.99 cycles at
32 bytes a cycle, and 8 + 0.9 x 24 / 33 = 8.65 lane slots (the 0 to 32 byte string takes a second slot from
13 bytes and a third from 29), or 2.16 cycles. Ingest is bound by the bus (96 beats for 88 rows) and by the
fixed-width banks (two cycles a beat for 47 beats of values), 1.09 cycles a row. Fetch reads the same words
at four a cycle. The egress binds at 3.00 cycles a row with the packet costs. The lanes have 39% margin and
the halves 88%, so the hand-over never shows and the pipeline allows 99.

String rows
~~~~~~~~~~~

A row takes 7 + 8 x 4 + 0.9 x (4 x 4 + 4 x 4) = 67.8 wire bytes (2.12 cycles) and 8 slots (2.00 cycles).
The offset memory takes 4 x ceil(R / 4) = 49.5 words for 48 rows, 1.03 cycles a row at ingest and at fetch.
The egress binds, and the lanes have only 6% margin over it, but fetch runs twice as fast as either, so a
fetch wait of 2.1 cycles a batch is absorbed downstream. The pipeline allows 99.

Short strings
~~~~~~~~~~~~~

A row takes 8 fields, 8 slots and 7 + 8 x 4 + 0.9 x 8 x 2 = 53.4 wire bytes, so the fields bind at 2.00
cycles a row and the egress needs 1.67. The staging halves bind, and the bound is 82, under 95. The
derivation:

#. The offset memory of a half passes 8 x ceil(R / 4) words a batch once at ingest and once at fetch. With R
   uniform over 16 to 32 this is 50.82 words for 24.0 rows, 2.118 cycles a row, so the offset memory alone
   allows 94.4. It equals the lanes' 2.0 cycles a row only when R is a multiple of four. Every other memory
   is far below it (string words 0.53 cycles a row, validity 0.33).
#. Ingest cannot write an offset before the descriptor, column 0's validity beat and its first offsets beat
   have arrived, so its window is I = W + 3 with W = 8 x ceil(R / 4). The bus brings 34 beats against 51
   words, so the offset memory is never starved afterwards. The model finds exactly W + 3 for every batch.
#. Fetch reads F = W words and releases the half three cycles after the last address. From the recurrence
   above, w(n + 1) = max(0, W(n + 1) - W(n) + 5 - w(n)).
#. With batches of one size the fetch of every second batch waits 5 cycles, 2.5 a batch: 66.5 cycles for
   32 rows (2.078 a row, 96.2) and 34.5 for 16 rows (2.156, 92.8). The script checks these cases at 16, 17
   and 32 rows before it runs the shapes.
#. With R uniform over 16 to 32 a larger batch often follows a smaller one, and the wait then grows by the
   difference of their offset words. The mean wait is 7.05 cycles a batch, which brings the halves to
   2.411 cycles a row (83).
#. Nothing downstream can make this up, because the lanes need exactly the 2.0 cycles a row that fetch gives
   at best, so every cycle fetch loses is lost at the egress. The pipeline gives 2.425 cycles a row, 82.5,
   and the figure is 82.

The figure then required is 95% of 82.5, so 79. The hand-over is thus not only the difference between the
batch being written and the batch being fetched: even equal batches lose 2.5 cycles a batch to the three
ingest beats ahead of the first offset write and to the read latency, and the rounding of the offset words
costs 5.9% before any hand-over. Batches of 32 rows alone would allow 96. Against the halves, fetch alone has
14% margin, the lanes 21% and the egress 44%, but the lanes have nothing over the requirement. The plan (section Sizes and rates) put eight strings at
about 91 at best, with 10% for the descriptor and the hand-over of 32-row batches. The model gives 96 for
batches of 32 rows and 82 for batches of 16 to 32.

Medium strings
~~~~~~~~~~~~~~

A row takes 7 + 4 x (4 + 12.5) = 73 wire bytes (2.28 cycles) and 4 x 1.5 = 6 slots (1.50 cycles). The string
banks take 50 bytes a row at 32 a cycle, 1.56 cycles, plus the padding of each column's last beat, so ingest
needs 1.60 and fetch 1.58 cycles a row. The offset memory takes 1.03. Ingest's window is longer than fetch's
reads by the descriptor and the offsets beats, so fetch waits 9.9 cycles a batch, and the halves allow 1.855
cycles a row. The egress binds, the halves are 23% ahead of it and the lanes 52%, and the pipeline allows
99.

Long strings
~~~~~~~~~~~~

A row takes 7 + 4 x (4 + 40.5) = 185 wire bytes (5.78 cycles) and 4 x 3.25 = 13 slots (3.25 cycles). The
string banks take 162 bytes a row at 32 a cycle, 5.06 cycles, once at ingest and once at fetch, which is
within 14% of the egress. Batches of 8 to 16 rows are short, so the fixed costs weigh: the padding of each
column's last beat brings ingest to 5.22 cycles a row and its window to 5.48, and fetch waits 9.7 cycles a
batch. The halves alone allow 98, with the egress 2% behind them. Together they allow 96.9: fetch can run
ahead of the egress by no more than the queue and a packet buffer, so the half stays taken while the egress
drains, and the waits of the halves and of the egress only partly overlap. The bound is 96, above 95 with
little to spare. Testbench-length sets of four packets range from 89 to 99 at this bound, so a single set
can read under 95 with ideal control.

Check against the testbench
---------------------------

The model must allow at least what the testbench measures on the present design. The measured figures are
those at seed 1 in the interface document, section Throughput. The script fails when the model is under one
of them.

.. list-table::
   :header-rows: 1

   * - testbench case
     - measured at seed 1
     - model, steady state
     - model, testbench-length sets, mean (range)
   * - workload
     - 98
     - 99
     - 99.0 (99 to 99)
   * - string rows
     - 95
     - 99
     - 98.9 (97 to 99)
   * - eight strings, 32 rows
     - 79
     - 96
     - 101.1 (101 to 102)
   * - ten-byte strings, 64 rows
     - 58
     - 99
     - 99.0 (99 to 99)

The testbench window opens at the first egress beat, after the first packet has been filled. Where the
lanes bind, a set of four packets therefore reads above the steady rate, up to 101 for eight strings in
32-row batches. The short-strings shape stays at 94 or under in every one of its 200 sets.

Sensitivity
-----------

Steady-state figures with one assumption changed (5,000 batches a shape):

.. list-table::
   :header-rows: 1

   * - change
     - workload
     - string rows
     - short strings
     - medium strings
     - long strings
   * - none
     - 99
     - 99
     - 82
     - 99
     - 96
   * - half free 1 cycle after the last read address
     - 99
     - 99
     - 83
     - 99
     - 97
   * - half free 6 cycles after the last read address
     - 99
     - 99
     - 80
     - 99
     - 95
   * - 32 fetch groups ahead of the lanes
     - 99
     - 99
     - 82
     - 99
     - 96
   * - ingest queue of 8 beats a memory
     - 99
     - 99
     - 82
     - 99
     - 97
   * - largest batches only
     - 99
     - 99
     - 96
     - 99
     - 99

The batch size matters most, through the offset-word rounding and the hand-over, both paid once a batch.
Next come the hand-over latency and, for long strings, the ingest queue. A run of the same script with unbounded
ingest queues (4,000 batches) gave 97.6 for the long strings and 82.8 for the short strings.

Not modelled
------------

* the limits of the present design: three cycles a descriptor, dispatch's short-string reads and bank
  conflicts, one long string starting a cycle, release of a half by dispatch after its string bytes, and
  the wait of a batch's string bytes for the batch before it in the same half;
* the early packet close after 64 cycles without the next batch's first row, result-set boundaries,
  commits, empty batches, ingress gaps and egress back-pressure;
* fetch reading both halves in one cycle, or starting on a half before its last word is written. Either
  would be a change to the ping-pong rule;
* the latencies of the lanes and the packer, apart from one cycle from the last slot to the close;
* the read of fixed-width words across column boundaries, and the skipping of the bytes that NULL strings
  own. Neither part binds for these shapes.

The steady state is one result set of 20,000 batches. The testbench-length sets stop adding batches once the
rows reach six packets (workload) or four (the other shapes), as the testbench does. The shapes 3 to 5 have
no testbench run of these sizes yet, so their figures are checked against the model alone.
