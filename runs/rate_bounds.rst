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

The plan (section Rates of the specified memories) gives the table of every part, the derivation and the
sensitivity to each assumption.

Not modelled
------------

The present design's own limits, the 64-cycle early close of a packet, result-set boundaries, ingress gaps,
egress back-pressure and the latency of the lanes and the packer.
