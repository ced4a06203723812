Workload throughput: dispatch
=============================

The first run of the whole design against the top-level testbench gave a workload figure of 83, against the
goal of 95 (``FIGURE throughput_pct 83``, seed 1, LANES = 4). Each 8 KB packet left in about 255 cycles and
the egress then idled for 60 to 70 cycles before the next one.

::

   workload: packet 3 (cycles 1657 to 1910), 8116 bytes, 86 rows, sequence 3
   workload: packet 4 (cycles 1977 to 2230), 8101 bytes, 84 rows, sequence 4
   workload: 544 rows, 7 packets, 51672 bytes, 4352 fields in 1943 cycles with 4 lanes

Cause
-----

A rate probe bound to the stream handshakes (four-state simulator, not committed) counted 544 rows leaving
dispatch as 4,682 slots between cycles 360 and 2393, which is 3.74 cycles a row against the 3.0 cycles that
the egress needs for the workload row's 96 bytes. The field stream into the length stage stalled in 904
cycles and the stream into dispatch in 940. Dispatch took a field group only every other cycle, because a
group waiting behind its registered ready dropped ``sized_ready`` after almost every take, and it cut each
cycle's slots at group boundaries.

Fix
---

* Dispatch holds a four-row field queue and takes a group every cycle while a row is free. A cycle's slots
  run across groups and rows, within the rule that at most one new string starts in a cycle.
* String reads are planned up to three ahead of their use, and chunk bytes already held are not read again.
* The length stage waits up to 64 cycles for the next batch before it closes a packet at a batch end, so
  that packets do not close early at short batch gaps.

.. list-table::
   :header-rows: 1

   * - measure
     - before
     - after
   * - dispatch cycles a row (top level, probe)
     - 3.74
     - 3.13
   * - workload figure, seed 1
     - 83
     - 95
   * - workload figure, seeds 2 to 8
     - 79 to 82
     - 93.9 to 96.6
   * - workload figure at LANES = 3 and 5
     -
     - 91 and 97

The figure at seed 1 has under one point of margin, and four of the seven other seeds are below 95. What
limits it now is the one-new-string rule, because the workload row ends with two adjacent strings. The
sign-off bench runs seed 1. The three-lane count, nearest the 48,000-cell estimate, misses the goal (R16),
so LANES stays at 4.
