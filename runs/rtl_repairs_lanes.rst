RTL repairs: the slot ring at LANES 3 and 5
===========================================

The plan allows three to five formatter lanes, but only four gave correct rows. Dispatch keeps its cut
slots in a ring of SLOTS = 4 x LANES records. The dealt places (``place_hot``) rotate modulo SLOTS, while
``ring_tail`` and each entry's write distance wrapped at 2 to the power SLOT_BITS. At LANES 3 and 5 (12 and
20 slots, 16 and 32 for the tail) the tail ran past the last entry after SLOTS slots. The slots after that
were written nowhere, and the lanes dealt stale entries in their place. The first wrong field is the first
one after 4 x LANES fields since reset. Four lanes give 16 slots, a power of two, which hid the fault.

Fix
---

The tail now wraps at SLOTS, and an entry below the tail adds SLOTS to its write distance. At LANES 4
both added terms are zero, and every run at four lanes gives the same log as before, line for line.

We checked every unit for another ring, queue, pointer, counter or rotation that follows LANES and wraps
at a power of two. None was found:

* Fetch sizes its word queues at 4 or 8 entries and its offset queue at twice that. The carry of the
  row before is a shift register of LANES x ceil(16 / LANES) fields, read at fixed places.
* The length stage rounds its banks up to a power of two and derives its queue and row-record depths
  from them, so its pointers wrap freely.
* The packer places segments in a 64-byte window at any lane count. Its row count of a cycle (3 bits)
  holds up to 7 lanes.
* Ingest, staging, packet and the formatter lanes have no size that follows LANES.

Test
----

The project's bench now takes the lane count from a ``LANES`` define (4 when unset) and passes it to the
DUT. ``slot_ring`` sends one int32 column in result sets of one to six rows and then three batches of an
int32 and a string of up to 60 bytes, with the egress always ready. It runs at LANES 4 in the existing
extra-bench entry and in two new entries at LANES 3 and 5. Each run takes under 470 cycles. Before the fix,
in the simulator and in Verilator::

   LANES 3: ERROR slot_ring: packet 4 (cycles 146 to 147) row 2 (batch 5 row 2) byte 11 of the row,
            packet byte 49, cycle 147: expected aa, seen e4
   LANES 5: ERROR slot_ring: packet 5 (cycles 153 to 156) row 5 (batch 6 row 5) byte 11 of the row,
            packet byte 94, cycle 155: expected 73, seen e4
   LANES 4: 69 rows in 7 packets by cycle 460
            BENCH PASS

After the fix::

   LANES 3: 69 rows in 7 packets by cycle 466
   LANES 5: 69 rows in 7 packets by cycle 467

Each of these runs ends in BENCH PASS.

The locked testbench was run at LANES 3 and 5 without an edit. The simulator's parameter option reaches
only the top, so a second top module holding one ``defparam`` of ``tb_row_encoder.dut.LANES`` was compiled
beside it, in the build folder.

Results
-------

Runs in the simulator. The locked runs are the twelve of the design's bench, and the extra runs are the
five of the project's bench other than ``slot_ring``. The more seeds row covers random 3, 4 and 6 to 11,
workload 2 and 3, seed 2 of the narrow, values, errors, string_rows and reset_gap groups, mode_changes
1, 3 and 4, narrowing 2, ring_margin 2 and slot_ring 2 and 3.

.. list-table::
   :header-rows: 1

   * - runs
     - LANES 3 before
     - LANES 3 after
     - LANES 4 before
     - LANES 4 after
     - LANES 5 before
     - LANES 5 after
   * - slot_ring
     - fails
     - passes
     - passes
     - passes
     - fails
     - passes
   * - locked, 12
     - 0 pass
     - 11 pass
     - 12 pass
     - 12 pass
     - 0 pass
     - 12 pass
   * - extra, 5
     - 0 pass
     - 4 pass
     - 5 pass
     - 5 pass
     - 0 pass
     - 5 pass
   * - more seeds, 22
     - not run
     - 20 pass
     - not run
     - not run
     - not run
     - 22 pass

Before the fix the failing runs gave wrong bytes, hangs, and the assertions ``freed_below_head`` of
dispatch, three of packet and one of staging. After it no assertion fires at any count. At LANES 3 the
only failures are throughput bars. The workload's figure is 91 to 92 against the goal of 95 (seeds 1 to 3),
and small_packets gives 78 against its floor of 90. That floor was taken at four lanes, and the bench
divides that run's fields by four lanes.

Bench figures at seed 1. Each figure divides the fields by the lane count, so the counts do not compare
with one another. The goals hold at LANES 4 only.

.. list-table::
   :header-rows: 1

   * - figure
     - LANES 3
     - LANES 4 before
     - LANES 4 after
     - LANES 5
   * - workload
     - 91
     - 98
     - 98
     - 98
   * - string rows
     - 98
     - 93
     - 93
     - 95
   * - short strings
     - 85
     - 71
     - 71
     - 63
   * - medium strings
     - 93
     - 96
     - 96
     - 94
   * - long strings
     - 93
     - 93
     - 93
     - 91
   * - small_packets
     - 78
     - 92
     - 92
     - 91

The sign-off's lock, design and bench groups pass in Verilator on the fixed RTL, with the same five figures
at LANES 4. The project's bench was built in Verilator at LANES 3, 4 and 5, and every one of its sign-off
runs passes there.

Open items
----------

* The coverage, mutant and gate-level checks were not run. The two new entries add two short runs to each
  mutant.
* Synthesis at LANES 3 and 5 was not run. The sizing figures at three and five lanes were taken before this
  fix. The tail and distance now add one compare and one subtraction at those counts.
* The design review gives 94 on the workload at three lanes, and the plan (Sizing parameter) 94 to 95. On
  the present RTL, with 40 full packets a run, three lanes give 91 to 92 at seeds 1 to 3. Neither
  document was changed.
