String fetch in the RTL
=======================

The RTL of e21efd8 replaces the string reads of release 1.0 with byte queues for the string columns.
Dispatch now holds 64 queue words in 16 groups of four, one word a bank, and gives each string column a
queue of 16, 8 or 4 words by the count of string columns. The queues read their columns word by word,
granted by need, and the slot builder cuts fields into slots ahead of the lanes and takes the bytes of
each slot straight from the queue words. Fetch releases a half once its last field has gone and the
queues have taken the batch record. The string banks lost their channel register, so a queue word lands
two cycles after its grant. End offsets are held as their low 12 bits, five to a word, with the string
columns of a batch one after the other. The scheme follows the plan (section String fetch for the next
release) with the departures listed at the end.

Bench figures
-------------

Seed 1 from the sign-off's bench group in Verilator (``make bench``), seeds 1 to 8 from
``make workload-seeds`` in the simulator. Release 1.0 is from the row-shapes record.

.. list-table::
   :header-rows: 1

   * - run
     - release 1.0, seed 1
     - release 1.0, seeds 1 to 8
     - e21efd8, seed 1
     - e21efd8, seeds 1 to 8
     - goal
   * - workload
     - 98
     - 98
     - 99
     - 98 to 99
     - 95
   * - string rows
     - 95
     - 92 to 96
     - 95
     - 91 to 95
     - 95
   * - short strings
     - 76
     - 72 to 76
     - 79
     - 77 to 82
     - 95
   * - medium strings
     - 64
     - 63 to 66
     - 96
     - 95 to 98
     - 95
   * - long strings
     - 62
     - 59 to 82
     - 88
     - 79 to 93
     - 95

Every run of the testbench passes, the 44 directed cases of ``string_fetch`` among them. Lines are 99.7%
covered and branches 99.5%, and the mutant check catches 30 of 30 mutants and 19 of 20 control mutants.
The surviving control mutant holds the fresh-word flag of a string field at 0 in the request walker, which
reads fixed-width words only, so no output can show it. The ``string_fetch`` run takes 134.8 us of
simulated time against its 150 us watchdog (134 us on release 1.0).

Packing the end offsets lowers the offset words of a batch of eight short-string columns from
8 x ceil(R / 4) to at most 8R / 5 + 8, since a word that two columns share is read once for each. Short
strings rose by 1 to 3 points at every seed. Keeping each column's first word in fetch for the
column before, so that no word is read twice, gave the same figures at seeds 1 to 4 and cost about 11,000
cells, so it was left out.

Long strings and the string ring
--------------------------------

Cycle counters in a scratch copy of dispatch at 0fd7803 (not committed) showed, on long strings at seed
1, the lanes idle for want of fields in about 90 of the 1,172 cycles of the window and waiting on queue
words in 34. The fields were late because ingest held the next batch's string bytes until every word of
the batch before it in the half had been granted, which the queues reach only near that batch's last rows.

On 0fd7803 we tried the rule of the plan, under which a beat waits only while the new words and the
ungranted words of the batch before add up to more than 512, and also a rule that counts the words the
builder has not yet passed. Either gave 96 on long strings at seed 1, but both failed the ``string_ring``
run's exact fit case in both passes::

    ERROR string_ring ...: exact fit, pass 0: 513 words of two batches went in while the first was unread

With the egress held, the builder deals the first rows of the earlier batch into the open packet, so one
word of it is passed and the 513th word fits. A margin of 32 words still failed. The RTL keeps the
whole-batch wait of release 1.0, so long strings stay under the goal.

Synthesis
---------

``make synth units-synth`` at e21efd8, against release 1.0 (area by unit record):

.. list-table::
   :header-rows: 1

   * - unit
     - cells, release 1.0
     - flops, release 1.0
     - cells, e21efd8
     - flops, e21efd8
   * - dispatch
     - 24,492
     - 5,716
     - 52,475
     - 10,462
   * - fetch
     - 21,125
     - 4,294
     - 22,128
     - 4,522
   * - ingest
     - 12,111
     - 4,025
     - 12,741
     - 4,235
   * - staging
     - 3,186
     - 1,268
     - 2,044
     - 738
   * - whole block
     - 104,878
     - 25,442
     - 132,903
     - 30,132

The netlist has no latch, and synthesis warns only of the clock gates' cell, as before. The worst path
estimate is -498 ps at the unit borders and -172 ps by the layout estimate (release 1.0: -274 ps and
+1 ps), from the slot dealing decision through the head advance to the state of a queue word. The figure
moves by about 150 ps between nearby commits, and was -342 ps at 47cf4f0. The block is 28,025 cells over
release 1.0, and dispatch alone 27,983. Most of them buy the 64 queue words (4,096 flops) and the
selection of each lane's three words from the 16 word groups with its byte alignment: at 0fd7803 the
block took 134,690 cells, and 115,909 with those two parts cut from a scratch copy. The rest buys the
slot ring of 16 records, the two field groups and the queue control. The packed end offsets cost about
2,800 cells in ingest and fetch, and staging gave back 1,142 cells with the string banks' channel
registers and 32-byte read path.

Departures from the plan
------------------------

* The queues sit in dispatch, beside the slot builder, and have no head windows. A lane picks each of its
  three words from the 16 word groups of its bank, and dispatch aligns the bytes, so the slot record is
  unchanged.
* There is no stream queue. Long strings pass through their column's queue, which holds 16 words with four
  string columns or fewer. One column of long strings alone runs slower than in release 1.0 (the
  ``string_fetch`` rates of V1 at b50429e: 87 for one column of 64 bytes, 77 for 4,096 bytes, 48 for
  eight columns of 256 bytes and 28 for nine columns of 64 bytes).
* With more than eight string columns every column has a queue of four words, so no two columns share one.
* A word lies in the slot given by its own index, so a move to the next batch needs no skip of slots. The
  queues move to the next batch together, at most one batch ahead of the builder.
* A passed word still in flight is marked in its slot and dropped on landing, and the slot is not granted
  again until then, in place of a generation count.
* Two queues are granted a cycle, from an order registered two cycles before. A request that has waited
  8 cycles goes first, so no request waits more than 26 cycles.
* The string ring keeps the whole-batch wait of release 1.0 (above).
* Fetch reads a word of end offsets that two string columns share once for each column.
* Ingest records the row where a string column reaches 4,096 bytes, which covers a single string of
  4,096 bytes and any column whose strings add up to exactly 4,096 bytes.

Not run
-------

Placement, routing and the sign-off on a layout were not run, nor the gate-level and equivalence checks.
``make grant-order-case`` applies patches to the dispatch of release 1.0 and no longer applies. The new
assertions (``first_gets_all``, ``wait_bound``, ``queue_within_depth``, ``grant_to_free_slot``,
``landing_matches_grant``, ``in_flight_lands``, ``one_release_a_batch`` in dispatch and
``one_release_a_half`` in fetch) held in every run, but none has yet been seen to fail on a damaged copy.
