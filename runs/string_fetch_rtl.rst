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

A second round, up to ef58162, lets the string bytes of a batch go in beside the last batch in the same half
until they come close to its words, and frees the words that a deal passes a cycle after the deal. The
sections below give both rounds.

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
     - ef58162, seed 1
     - ef58162, seeds 1 to 8
     - goal
   * - workload
     - 98
     - 98
     - 99
     - 98 to 99
     - 99
     - 98 to 99
     - 95
   * - string rows
     - 95
     - 92 to 96
     - 95
     - 91 to 95
     - 95
     - 91 to 95
     - 95
   * - short strings
     - 76
     - 72 to 76
     - 79
     - 77 to 82
     - 79
     - 77 to 82
     - 95
   * - medium strings
     - 64
     - 63 to 66
     - 96
     - 95 to 98
     - 97
     - 96 to 98
     - 95
   * - long strings
     - 62
     - 59 to 82
     - 88
     - 79 to 93
     - 95
     - 94 to 95
     - 95

At ef58162 the sign-off's bench group, its coverage and mutant checks and ``make workload-seeds`` were run
again (the seeds check still fails on the goals above). Every run of the testbench passes at e21efd8 and at
ef58162 in Verilator, and at each commit of the second round in the simulator, the 44 directed cases of
``string_fetch`` among them. At both commits lines are 99.7% covered and branches 99.5%, and the mutant
check catches 30 of 30 mutants and 19 of 20 control mutants. The surviving control mutant holds the
fresh-word flag of a string field at 0 in the request walker, which reads fixed-width words only, so no
output can show it. The ``string_fetch`` run takes 134.8 us of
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
word of it is passed and the 513th word fits. A margin of 32 words still failed. The RTL of e21efd8
keeps the whole-batch wait of release 1.0, so long strings stay under the goal.

In the second round (bfa1b59) the wait looks at the place of each beat in place of a count. The words of
the last batch in the half keep their whole range until the queues have been granted all of them, and a
beat of string bytes is written at once unless it comes within 16 words of that range. The beats of a
batch arrive in order, so only the tail of its last string columns can wait. The margin is needed because
the ingest head and skid registers take two beats past the one that waits. Without it the second exact fit
case (C at words 0 to 199, E from 200 around to word 0) failed in both passes, since only E's last beat
reaches word 0 and the port had already taken it::

    ERROR string_ring cycle 5534 (5207.323 ns): exact fit, pass 0: 513 words of two batches went in while the first was unread

With the margin both cases pass in both passes. c52381d registers the check from the pointer of the step
before and counts every step as four words, which makes a partial last step of a column wait up to three
words early. Long strings by seed, from ``make workload-seeds``:

.. list-table::
   :header-rows: 1

   * - commit
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - 7daa51c (whole-batch wait)
     - 88
     - 92
     - 79
     - 91
     - 90
     - 85
     - 87
     - 88
   * - c52381d (wait near the last batch's words)
     - 95
     - 94
     - 95
     - 94
     - 94
     - 95
     - 94
     - 94
   * - 87f3860 (words freed a cycle late)
     - 95
     - 94
     - 94
     - 92
     - 93
     - 94
     - 94
     - 93
   * - ef58162 (freed slots open to grants)
     - 95
     - 95
     - 95
     - 94
     - 94
     - 95
     - 94
     - 94

Two new assertions in ingest check that no string byte is written over a word of
the last batch in the half before its grants, and that the registered check follows the pointer. Each
failed on a damaged copy in ``string_ring`` (every beat written at once, and a check that steps eight
words).

Row encoder interface (section Rate) still says that a batch's string bytes wait until those of the batch
before it in the same half have all been read. The RTL now lets the beats that stay 16 words clear of those
bytes go in earlier, which the ``string_ring`` run accepts. The section needs the new rule.

Where the short strings' cycles go
----------------------------------

Counters in a scratch copy of dispatch, fetch and ingest at 87f3860 (not committed) were read on short
strings at seed 1. Each unit's window runs from its first to its last deal, group or batch. The figures
below are cycles.

.. list-table::
   :header-rows: 1

   * - unit
     - counter
     - cycles
   * - dispatch
     - window
     - 1,750
   * - dispatch
     - all four lanes dealt
     - 1,228
   * - dispatch
     - a lane without a queued slot, both field groups empty
     - 332
   * - dispatch
     - a lane without a queued slot, fields held
     - 104
   * - dispatch
     - a slot's bytes not landed
     - 54
   * - dispatch
     - a slot that ends a batch ends the deal
     - 27
   * - fetch
     - groups sent to the lanes
     - 1,256
   * - fetch
     - group waits for end offset words
     - 196
   * - fetch
     - no group loaded, next half not accepted
     - 165
   * - fetch
     - group waits for validity
     - 89
   * - fetch
     - offset prefetch reads, in its 1,402 active cycles
     - 1,139
   * - ingest
     - beats written
     - 1,069
   * - ingest
     - batch end waits for the offset engine
     - 229
   * - ingest
     - descriptor waits for a free half
     - 209
   * - ingest
     - offset beat waits for the engine's queue
     - 145

The bank grants are not the limit: 1,284 words were granted in the 511 cycles that had a grant, against
eight words a cycle. The lanes lose most of their cycles upstream of the queues. The offset prefetch reads
one word a cycle and is busy for 1,402 cycles against the 1,256 groups, because every column's first word is
read in row 0, a word that two columns share is read for each, and a row without reads takes a cycle.
Between batches each half is handed over late: ingest waits about 9 cycles a batch for the offset engine
to write and check its last words before the half is full, so fetch has no next half for 165 cycles. Both
fixes change the offset path of ingest or fetch and were not contained enough for this round, so none was
tried. Short strings stay at 79 (77 to 82 over seeds 1 to 8).

String rows read 91 to 95 over the seeds. At seed 3 (92 in the simulator) the lanes were held by the
packer for 90 cycles and fetch by dispatch for 91, so the loss there is at the egress side. It was not
followed further.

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

Timing in the second round
--------------------------

The worst path of e21efd8 ran from the slot dealing decision through the head advance to the state of a
queue word in one cycle. 87f3860 registers what a deal passes (the queues passed, the old head and the
half) and frees the words from those registers in the next cycle, so the deal ends at registers. The freed
slots then stayed held a cycle longer, which cost the single-column rates of ``string_fetch`` up to 9 points
(eight columns of 256 bytes 45 to 36, mixed 64-byte columns 70 to 62, one 48-byte column 93 to 87) and long
strings 1 to 2 points at five seeds. ef58162 registers the first position and the count of the passed
words in place of the old head, which takes the 10-bit subtraction of the word state path into the deal
cycle, and lets the grants of the next cycle count the slots being freed as open. Those rates came back to
within 2 points of c52381d, and long strings to 94 to 95. A new assertion (``freed_below_head``) checks that
every word freed a cycle late lies below the head that the deal left. It failed on two damaged copies that
free one word more.

Each commit was synthesized with the flow's settings, and the per-register slacks were read from a report
of every endpoint in a scratch copy of the synthesis script (not committed).

.. list-table::
   :header-rows: 1

   * - commit
     - cells
     - layout estimate (ps)
     - unit borders (ps)
     - worst queue word state path at the unit borders (ps)
     - worst path by the layout estimate
   * - 7daa51c
     - 128,091
     - -220
     - -404
     - -404
     - queue head to fill word, and 2 ps behind it the deal to a queue word state
   * - bfa1b59
     - 127,719
     - -286
     - -346
     - -330
     - fetch request walker position
   * - c52381d
     - 127,988
     - -297
     - -353
     - -338
     - fetch output walker position
   * - 87f3860
     - 127,754
     - -169
     - -351
     - -145
     - fetch pick to field register
   * - ef58162
     - 128,483
     - -257
     - -405
     - -128
     - cut slots to the slot ring

Synthesis misses the clock on every run, so it relaxes the whole clock to the worst path and the other
paths settle near it. The figures therefore move by 60 to 110 ps between runs that leave a path unchanged:
the grant paths from a queue head to its fill word read -196 ps at 87f3860 and -303 ps at c52381d with the
same grant logic. The one clear result is the queue word state path, which fell from -330 to -404 ps to
-128 ps. At ef58162 the grant paths read -398 to -405 ps at the unit borders, the worst of the block, and the
slots being freed feed them, so ef58162 may have traded the word state path for a longer grant path. The
block does not fit 941 ps at any commit of the round. The paths near the worst are in fetch (pick to field,
output walker position), in dispatch (queue head to fill word and bank address, field count to cut slots)
and in the format lanes' digits.

``make synth units-synth`` at ef58162 against 7daa51c, by unit from the synthesis with the unit borders
kept and optimised across (``scripts/unit_area.py``, written to the build folder):

.. list-table::
   :header-rows: 1

   * - unit
     - cells, 7daa51c
     - flops, 7daa51c
     - cells, ef58162
     - flops, ef58162
   * - dispatch
     - 50,913
     - 10,462
     - 50,869
     - 10,640
   * - fetch
     - 21,848
     - 4,522
     - 22,278
     - 4,522
   * - ingest
     - 12,754
     - 4,235
     - 12,847
     - 4,249
   * - staging
     - 2,054
     - 738
     - 2,049
     - 738
   * - packer
     - 8,214
     - 587
     - 8,141
     - 587
   * - packet
     - 4,422
     - 1,428
     - 4,398
     - 1,428
   * - whole block
     - 128,091
     - 28,840
     - 128,483
     - 29,032

The second round adds 178 flops in dispatch (the registered deal) and 14 in ingest, and 392 cells in all.
Fetch did not change, so its 430 cells are the spread of the synthesis, as are the changes of the other
units. The in-place synthesis of ef58162 takes 130,730 cells. The block stays 23,605 cells over the budget of
104,878. We did not trace why the whole block of 7daa51c takes 128,091 cells here against the 132,903 given
above for e21efd8.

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
* A beat of string bytes waits only when it comes within 16 words of the last batch's strings in its half,
  and then until the queues have been granted all of them (above). The plan's rule, a count of the words
  not yet granted, fails the ``string_ring`` run.
* The words that a deal passes are freed in the cycle after it, and the grants of that cycle count them as
  open.
* Fetch reads a word of end offsets that two string columns share once for each column.
* Ingest records the row where a string column reaches 4,096 bytes, which covers a single string of
  4,096 bytes and any column whose strings add up to exactly 4,096 bytes.

Not run
-------

Placement, routing and the sign-off on a layout were not run, nor the gate-level and equivalence checks,
in either round. ``make grant-order-case`` applies patches to the dispatch of release 1.0 and no longer
applies. The assertions of the first round (``first_gets_all``, ``wait_bound``, ``queue_within_depth``,
``grant_to_free_slot``, ``landing_matches_grant``, ``in_flight_lands``, ``one_release_a_batch`` in dispatch
and ``one_release_a_half`` in fetch) held in every run, but none has yet been seen to fail on a damaged
copy. The three assertions of the second round failed on damaged copies as given above. The timing
figures are synthesis estimates at a missed clock and were not checked on a placed layout. Short strings,
string rows at seeds 2, 3, 5, 6, 7 and 8 and long strings at seeds 4, 5, 7 and 8 stay under the goal of 95,
so ``make workload-seeds`` still fails. No area change was tried in the second round.
