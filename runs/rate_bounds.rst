Rates of the specified memories
===============================

The limits hold goals of 95 for rows of eight short strings, four medium strings and four long strings.
Before the fetch and dispatch of the next release are built, we needed to know what the specified memories
allow for each shape under ideal control, with the staging halves handed over whole. ``scripts/rate_bounds.py``
models every part at the rate of its memories and ports, and the pipeline with its hand-over.

Runs
----

* ``python3 scripts/rate_bounds.py --sensitivity`` at commit 70f3215: end offsets start a word for each
  string column, as release 1.0 stores them.
* ``python3 scripts/rate_bounds.py --packed-offsets --sensitivity`` at the same commit: end offsets of
  consecutive string columns share words, as the next release plans.

Each takes 20,000 batches a shape from fixed seeds and 200 sets of the testbench's length, and about two
minutes. The script checks its closed forms for batches of one size (16, 17 and 32 rows of short strings)
before the shapes, and fails when the model allows less than a figure that the testbench measured on
release 1.0. With the workload's measured figure raised to 100 in a scratch copy it exited 1.

Results
-------

.. list-table:: Steady-state figure of the whole pipeline
   :header-rows: 1

   * - shape
     - end offsets start a word
     - end offsets packed
     - measured on release 1.0, seed 1
   * - workload
     - 99.8
     - 99.8
     - 98
   * - string rows
     - 99.6
     - 99.7
     - 95
   * - short strings
     - 82.5
     - 87.0
     - 76
   * - medium strings
     - 99.8
     - 99.8
     - 64
   * - long strings
     - 96.9
     - 96.9
     - 62

Rows of eight short-string columns are the only shape under 95. Their eight end offsets a row pass the
offset memory of a half at four a cycle, both when ingest writes them and when fetch reads them, the same
2.00 cycles a row that the lanes need, so each hand-over of a half is lost at the egress: 7.2 cycles a batch
of 24 rows on average. The requirement for that shape is then 95% of 87.0, that is 83, and the locked goal of
95 is listed as open with that reason (``signoff/pending``). Packing the end offsets gains 4.5 points, so
the plan takes it. Long strings have 2% between the halves and the egress, and a set of the testbench's
length reads 89 to 99 under ideal control, so a single seed can fall under 95.

The 87.0 follows from holding end offsets in 16 bits and not from the memories, as the design review found
(section Review of the row-shape work, X1). The runs below replace it.

Twelve-bit end offsets
----------------------

Only the low 12 bits of an end offset address a half's 4 KB string space, so five fit a 64-bit word. The
script now takes that format by default: five 12-bit end offsets a word, packed across string columns, with
string column q of R rows at entries q x R to q x R + R - 1, so a batch takes ceil(S x R / 5) words.
``--offset-bits 16`` holds four to a word, and ``--column-offsets`` starts each column's end offsets on a
word, so that the earlier figures can be repeated. The run also no longer gives a required figure of 95% of
a bound, and prints the points over the goal of 95 instead.

* ``python3 scripts/rate_bounds.py --packed-offsets --sensitivity`` at commit 1437cf2: 12-bit end offsets,
  the plan's figures.
* ``python3 scripts/rate_bounds.py --packed-offsets --offset-bits 16 --sensitivity`` and
  ``python3 scripts/rate_bounds.py --column-offsets --offset-bits 16 --sensitivity`` at commit 52a5a53,
  which adds only the batch's cells to the script's records. Every figure of the two runs at 70f3215
  above comes out the same. The renamed rows, the two new rows of the sensitivity table and the last line
  of the assumptions differ.

.. list-table:: Steady-state figure of the whole pipeline, unrounded
   :header-rows: 1

   * - shape
     - 12 bits, five a word, packed
     - 16 bits, four a word, packed
     - 16 bits, each column from a word (release 1.0)
     - binding part with 12 bits, and the next
   * - workload
     - 99.8
     - 99.8
     - 99.8
     - egress, lanes 39% behind
   * - string rows
     - 99.8
     - 99.7
     - 99.6
     - egress, lanes 6% behind
   * - short strings
     - 96.0
     - 87.0
     - 82.5
     - lanes, staging halves 7% behind
   * - medium strings
     - 99.8
     - 99.8
     - 99.8
     - egress, staging halves 23% behind
   * - long strings
     - 96.9
     - 96.9
     - 96.9
     - staging halves, egress 2% behind

Every shape is at or above 95. Only short strings change with the format. Their offset memory takes 1.618
cycles a row at ingest and at fetch with 12 bits, against 2.000 with 16, and the staging halves allow 1.871
cycles a row against 2.291. Fetch still waits 3.4 cycles a batch for ingest at the hand-over, which the
eight groups ahead of the lanes (four rows of this shape) do not fully cover, so the pipeline reads 2.084
cycles a row and not the lanes' 2.000. The testbench's rounding down gives 95 for it. With 32 groups the
sensitivity run gives 100, and with a half free 6 cycles after its last read address 94.

The failing case of X1, as run at commit 1437cf2 with 4,000 batches:

.. code-block:: text

   $ python3 scripts/rate_bounds.py --packed-offsets --shape "short strings" --batches 4000
   fetch, busiest memory a batch             1.618 (124)
   staging halves, strict ping-pong          1.871 (107)
   pipeline model, steady state              2.084 (95)
   pipeline model, percent unrounded         96.0
   binding part alone                        lanes
   $ python3 scripts/rate_bounds.py --packed-offsets --offset-bits 16 --shape "short strings" --batches 4000
   fetch, busiest memory a batch             2.000 (100)
   staging halves, strict ping-pong          2.292 (87)
   pipeline model, steady state              2.299 (86)
   pipeline model, percent unrounded         87.0
   binding part alone                        staging halves, strict ping-pong

The second command gives the same output as the script of 70f3215 with ``--packed-offsets`` and the same
options, but for the two renamed rows. Both exit 0.

Checks
~~~~~~

Besides its earlier checks, the script now checks in every batch that the offset words come to
ceil(S x R / 5) (S x ceil(R / 5) with ``--column-offsets``), that string column q ends at entry
(q + 1) x R, and that an offsets beat completes at most ceil((16 + N - 1) / N) words for N end offsets a
word. Its self test adds batches of 1, 16, 17 and 32 rows of short strings in the new format, which must
read ceil(8R / 5) words, and a 32-row set whose pipeline must run at the lanes' rate. The lanes check now
leaves out the fields of the first packet, which are processed before the window opens, since with the
lanes binding a long set also showed more than four fields a cycle. Each check was seen to fail on a
scratch copy, and each copy exited 1:

.. list-table::
   :header-rows: 1

   * - change in the copy
     - message
   * - the last packed word rounded down
     - short strings: 1 offset words for 8 string columns of 1 rows, not 2
   * - entry 0 of each column counted
     - short strings: string column 0 ends at entry 2, not 1
   * - at most 16 / N words a beat
     - short strings: an offsets beat completes more than 3 words or fewer than none
   * - the first packet's fields kept in the lanes check
     - short strings: lanes faster than 4 fields a cycle

Review figures
--------------

``scripts/review_rates.py`` recomputes the rates that the string fetch review quotes and that follow from
closed forms or word counts, and runs the review's fixed and alternating batch cases through the rate
model in both formats. ``python3 scripts/review_rates.py`` at commit 15714d0 exits 0. With the quoted 75%
of W4 changed to 76 in a scratch copy it exited 1 (``W4 one column of 61-byte strings, one window,
percent 76 75.0 DIFFERS``), and with the medium-strings bound of V19 lowered to 0.5 words a cycle also 1.

.. list-table:: Recomputed figures
   :header-rows: 1

   * - row
     - figure
     - quoted
     - computed
   * - W4
     - one column of 41, 61, 64 and 93-byte strings, one window, percent
     - 81, 75, 78, 81
     - 81.2, 75.0, 78.1, 81.2
   * - V8
     - one 4,096-byte string: ingest and egress cycles a batch, percent
     - 132, 128.3, 97
     - 132.0, 128.34, 97.2
   * - V17
     - one column of 12-byte strings, rows a cycle at the egress
     - 1.4
     - 1.39
   * - V19
     - long strings, words a column a cycle at the egress rate
     - 0.9
     - 0.88 (medium strings 0.69)
   * - W1
     - long strings: column queue, stream queue and total words a row
     - 20.4, 14.8, 35.2
     - 20.40, 14.80, 35.20
   * - W1
     - long strings: bank cycles a row for all words and for used words, egress cycles a row
     - 8.80, 5.10, 5.78
     - 8.799, 5.099, 5.781
   * - W1
     - long strings: percent of stream words read twice at 95
     - 27
     - 26.7
   * - W7
     - stream queue's 24 words as rows of long strings, and as egress cycles
     - 1.6, 9.4
     - 1.62, 9.37
   * - W1, not judged
     - column 0 of 64 bytes: used words, bank cycles with 8 more, egress cycles, percent
     - 9.9, 4.47, 3.63, 81
     - 9.79, 4.448, 3.613, 81.2

The second W1 case is shown and not judged, because the review does not say how its column 0 took NULLs.
The count here takes none in column 0.

.. list-table:: Rate model, steady state, 4,000 batches (seed 7)
   :header-rows: 1

   * - row
     - case
     - 16 bits, each column from a word (release 1.0)
     - 12 bits, five a word, packed
   * - V7
     - string rows, batches of 32 and 64 rows in turn
     - 91.9
     - 95.1
   * - V7
     - short strings, batches of 16 and 32 rows in turn
     - 72.2
     - 82.1
   * - V8
     - short strings, batches of 32 rows
     - 96.3
     - 100.0
   * - V8
     - short strings, batches of 16 rows
     - 92.8
     - 97.0
   * - V8
     - sixteen short strings, batches of 16 rows
     - 96.3
     - 98.5
   * - V8
     - one 4,096-byte string a batch
     - 98.5
     - 98.5

The queue-level figures of the review (V1, V6, V14, V18 to V20, W7's recurrence and W12) came from models
that were not kept, and nothing here reproduces them. The documents mark them not reproduced.

Weaknesses
~~~~~~~~~~

* Short strings keep one point over 95 in steady state (95 after rounding down), and a hand-over of six
  cycles would take them to 94. Batches that alternate 16 and 32 rows give 82.1, although that is not the
  shape of the goal.
* The model does not see a string of 4,096 bytes, whose length the batch record carries in the new format,
  because no row shape reaches it.
* README.md and the list of open items still give 87.0 and 83 for rows of eight short strings.
* The plan's "about 2.3 word reads a row" for eight columns of 0 to 4-byte strings (section String fetch
  for the next release) is not reproduced. ``python3 scripts/review_rates.py`` at commit 3fc66cc (exit 0)
  counts 2.04 at the rate model's seeds, with every column starting on a word, and shows it as not judged.

Not modelled
------------

The present design's own limits, the 64-cycle early close of a packet, result-set boundaries, ingress gaps,
egress back-pressure and the latency of the lanes and the packer.
