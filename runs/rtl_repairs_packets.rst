RTL repairs: small packets
==========================

At 256-byte packets the egress idled a cycle in many packets, well short of the 95 beats in 100 cycles that
the throughput goals ask for at every packet size. The project bench's small-packet check did not catch it,
because it counted fields and bytes and failed only under 90.

Cause
-----

Since the packet buffers take their read data straight from the macros, a buffer stays closed to writes
while the read stage holds its last beat, one cycle after that beat's read was issued. The packer decides a
cycle ahead whether its held group will be placed, and it took the present ``buffer_free`` as the lower
bound for the next cycle. When word 0 of a packet went to its header register in the cycle after the drain
of the same buffer issued its last read, ``buffer_free`` was still low. The packer then judged that word 1
might not go out, did not advance, and held no lane segment in the next cycle. Its window fell under 32
bytes, no word was written, the packet closed a cycle late and the egress idled once the other buffer had
drained. With one row a packet this happened in every other packet.

We measured the three small-packet runs of the project bench on older trees with the present bench. At
58b2ee0 they give 99, 94 and 100. At cba563a, where the read-stage guard came in, they give 93, 89 and 93,
and 7daa51c carries the same loss. The testbench's small-packet run reads 0.94 beats a cycle at 58b2ee0,
0.99 at cba563a and 0.90 at 7daa51c, so that run alone did not show where the loss came in.

Fix
---

* The egress queue samples the macro's output at the same edge at which a write reloads it, so a write is
  safe while the read stage holds a beat of its buffer, provided that beat moves on in the same cycle. It
  always does unless the queue is full. ``buffer_free`` (still a flop) now stays low for the read stage's
  beat only when the queue will be full, so a buffer opens in the cycle after its last read issue.
* Packet gives the packer ``buffer_free_soon``, a lower bound on the next cycle's ``buffer_free`` taken
  from the drain state alone, without ``row_tready``. The packer's advance decision uses it for the words
  after word 0.
* ``read_unspoiled`` now fires on a write while the read stage keeps its beat, ``buffer_flags`` follows
  the new definition, and ``buffer_soon`` and ``soon_bound`` check the new flag. On a copy with
  ``soon_bound`` inverted the simulator reported it failing in both buffers.

With only the first change the workload rows reach 94, and with only the second 93.

Tests
-----

``small_packets`` now counts egress beats a cycle, every beat as one including each packet's partial last
beat, as the design review does in R15 and S4, and fails under 95. ``small_workload`` sends the plan's
workload row in 8 batches of 64 to 112 rows, and ``single_rows`` sends sixteen binary int64 columns (one row
a packet) in 12 batches of 20 to 29 rows. Batches of 30 to 32 rows do not fit a staging half. Both new runs
measure from the first beat of packet 9, so the start-up is left out. Each run takes under 3,000 cycles.

Before the fix (the simulator, seed 1)::

   rate small_packets: 560 beats in 600 cycles over 80 packets, 93
   ERROR small_packets cycle 841 (791.751 ns): small_packets at 93 beats in 100 cycles, under 95
   rate small_workload: 2205 beats in 2426 cycles over 325 packets, 90
   ERROR small_workload cycle 2894 (2725.677 ns): small_workload at 90 beats in 100 cycles, under 95
   rate single_rows: 2065 beats in 2212 cycles over 295 packets, 93
   ERROR single_rows cycle 2636 (2482.641 ns): single_rows at 93 beats in 100 cycles, under 95

After::

   rate small_packets: 560 beats in 561 cycles over 80 packets, 99
   rate small_workload: 2205 beats in 2308 cycles over 325 packets, 95
   rate single_rows: 2065 beats in 2065 cycles over 295 packets, 100

A Verilator build of the project bench gives the same lines before and after.

Figures
-------

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - project bench ``small_packets``
     - 93
     - 99
   * - project bench ``small_workload``, seed 1 (seeds 2 to 7)
     - 90
     - 95 (95 to 96)
   * - project bench ``single_rows``, seed 1 (seeds 2 to 7)
     - 93
     - 100 (100)
   * - workload row, 34 batches (2,933 rows), from packet 9
     - 9,757 beats in 10,719 cycles (91)
     - 9,757 beats in 10,185 cycles (95)
   * - single rows, 120 batches (2,950 rows), from packet 9
     - 20,594 beats in 22,064 cycles (93)
     - 20,594 beats in 20,594 cycles (100)
   * - testbench small-packet run
     - 0.90 (1,494 beats in 1,646 cycles)
     - 0.97 (1,494 beats in 1,536 cycles)
   * - testbench ``throughput_pct``
     - 98 (10,612 cycles)
     - 98 (10,600 cycles)
   * - testbench string rows, short, medium and long strings
     - 93, 71, 96, 93
     - 93, 71, 96, 93

The long runs are scratch copies of the two new runs with more batches and a longer watchdog.

Every run of the top-level testbench and of the project bench passes after the fix in the simulator, with
no assertion failure. The sign-off's bench group passes in Verilator (16 of 16 items), and the project bench
passes in its own Verilator build.

Open
----

* Timing was not checked. ``buffer_free_soon`` adds a few gates from packet's drain flops to the packer's
  advance flop, whose path from stage 2's length had -4.3 ps at placement at commit 0368db5. The
  queue-full term joins the ``row_tready`` path into the ``buffer_free`` flops.
* The workload rows hold 95 with little margin (95.4 to 96.2 beats in 100 cycles over seeds 1 to 7). Of their
  103 idle cycles at seed 1, 67 come just before a packet with more beats than the one ahead of it. Two
  buffers filled at one word a cycle cannot hide those.
* A second loss at packet ends was seen but not mended. When a packet ends inside a lane group, the segments
  of that group after the end wait for the flush. If they hold fewer than 24 bytes, the new packet's window
  has under 32 bytes in the cycle after the flush and writes no word then. This loss keeps the testbench's
  small-packet run at 0.97, where cba563a gave 0.99. Mending it would let the packer place a second
  packet's bytes in its window while the first packet's tail is still there.
* The mutant and coverage checks, synthesis and layout were not run.
