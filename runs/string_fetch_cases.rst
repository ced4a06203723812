Directed cases for the string fetch review
==========================================

We added a ``string_fetch`` run to the testbench with one black-box case for each row of the String fetch
review (design review, section String fetch of the next release) that can be seen at the ports. Each case is stimulus from the Row encoder interface alone, so
it must pass on the present RTL (9eb29aa), which is slow on strings but must be correct. The run goes after
the row-shape runs in the string-rows run (``+test=string_rows,short_strings,medium_strings,long_strings,string_fetch``),
so the bench still has twelve runs. ``+fetch_case=N`` runs case N alone.

Every case checks each packet against the model (bytes, ``row_tkeep``, ``row_tlast``, sequence numbers and
the close rules) and reads ``ROWS_SENT``, ``PACKETS_SENT``, ``BATCHES_DROPPED`` and ``ERRORS`` at the end
of the run. A hang ends in the idle timeout of 60,000 cycles or the watchdog of 150 us, so no case can pass
by stopping. Where a row names a rate, the run prints ``rate NAME: N``, the scoreboard's window figure
against four fields or 32 bytes a cycle, and judges nothing. As in the row-shape runs, each rate is taken
over a result set of at least four full packets. A fixed ``row_tready`` pattern (so many cycles high, then
so many low) was added to the egress sink for the paced cases.

Cases
-----

Seed 1, LANES = 4. Pacing is ``row_tready`` at 1 unless the case says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 8 50 8 28

   * - row
     - case
     - stimulus
     - result
     - rates printed
   * - V1
     - 1
     - eight string columns (column 0 of 64 bytes, the others 0 to 4) in 16-row batches, 64 rows of one
       64-byte column, one 4,096-byte string a batch, eight 256-byte columns in 2-row batches, four
       1,024-byte columns in 1-row batches, nine columns (column 0 of 64 bytes, eight empty) in 16-row
       batches, each at ``row_tready`` 1 and then low one cycle in four
     - pass
     - 68, 82, 80, 88, 92, 81; low one in four: 62, 74, 74, 74, 75, 74 (goal 95)
   * - V2
     - 2
     - eight string columns in 16-row batches, column 0 alternating NULLs owning 100 bytes with 20-byte
       strings and the others 0 to 4 bytes; one string column in 32-row batches alternating 20-byte
       strings with NULLs owning 200 bytes, so the last row of each batch is such a NULL. Both at
       ``row_tready`` 1 and then random at 75%
     - pass
     -
   * - V3
     - 3
     - batches of one string column of 1 to 3 rows of 0 to 9 bytes with numbered bytes, from a core reset
       so that the halves start at word 0. The case tracks where each batch ends and where the next batch
       of the same half starts, and fails unless every end byte of a word and every start bank was
       reached (24 batches at seed 1)
     - pass
     -
   * - V4
     - 4
     - four result sets: one column of 64-byte strings, eight columns of 0 to 4 bytes, sixteen columns of
       0 to 4 bytes, one column of 64-byte strings. Each next set is committed once the descriptor of the
       last batch before it is taken, and follows as soon as ``COMMIT_BUSY`` falls (the 8-column set's
       first descriptor is taken 139 cycles after the last one of the set before, whose rows leave from
       cycle 572)
     - pass
     -
   * - V5
     - 5
     - 16 empty strings, R = 0, 16 NULLs owning no bytes, 16 strings of 1 to 8 bytes, two batches of 16
       empty strings, 16 strings of 8 bytes, in one result set
     - pass
     -
   * - V6
     - 6
     - 9, 10, 11 and 12 string columns of 0 to 4 bytes with 10% NULLs, in 28, 24, 20 and 20-row batches
     - pass
     - 80, 80, 77, 76 (bounds of V8)
   * - V7
     - 7
     - string-rows shape in alternating 32 and 64-row batches; eight 0 to 4-byte columns in alternating 16
       and 32-row batches
     - pass
     - 84 (limit 86), 64 (limit 71)
   * - V8
     - 8
     - eight 0 to 4-byte columns in 32-row and in 16-row batches, sixteen in 16-row batches, one
       4,096-byte string a batch
     - pass
     - 72 (bound 94), 69 (89), 73 (94), 80 (97)
   * - V9
     - none
     - synthesis of the next release's fetch, nothing to see at the ports
     - not run
     -
   * - V10
     - 1 and 2
     - the row names the runs of V1 and V2, and ``+fetch_case=10`` runs both
     - pass
     -
   * - V11
     - 11
     - one string column of 0 to 4 bytes in 128-row batches, 30% NULLs, half of them owning 1 to 3 bytes
     - pass
     -
   * - V12
     - 12
     - two string columns. Between string batches: R = 0, a batch with an offset under the one before, and
       a batch with a column count of 3. Twice, the second time shifted by one batch so that each lands in
       the other half. ``ERRORS`` (OFFSETS and DESCRIPTOR) and ``BATCHES_DROPPED`` are checked after each
     - pass
     -
   * - V13
     - none
     - a document reference, nothing to see at the ports
     - not run
     -
   * - V14
     - 14
     - eight columns of exactly 4 bytes in 32-row batches, then 0 to 4 bytes in 16 to 32-row batches with
       10% NULLs, each from idle, at ``row_tready`` 1 and then 16 cycles on and 4 off
     - pass
     - 44, 77; 16 on, 4 off: 42, 73 (bounds of V8)
   * - V15
     - 1
     - the row names V1's mixed shape, with the cycle limit as the check that rows keep moving
     - pass
     -
   * - V16
     - 16
     - from a core reset, a batch of 510 string words in half 0, a short batch in half 1, then a batch whose
       string column starts at word 510 with strings of 13 and 40 bytes; again with 511 words and 40 and
       13 bytes
     - pass
     -
   * - V17
     - 17
     - every length from 0 to 17 at every byte of a word (a filler string sets the start byte), in one
       string column of up to 128-row batches and in four columns of up to 64-row batches, then two
       batches of one 4,096-byte string
     - pass
     -
   * - V18
     - 18
     - one string column of exactly 1, 12, 16 and 64 bytes in full batches (128, 128, 128 and 64 rows)
     - pass
     - 76, 77, 86, 82 (goal 95)
   * - V19
     - 19
     - four string columns with 10% NULLs: 9 to 16 bytes in 32 to 64-row batches, 17 to 64 bytes in 8 to
       16-row batches, at ``row_tready`` 1 and then random at 90%
     - pass
     - 65, 66; at 90%: 63, 75 (goal 95)
   * - V20
     - 20
     - sixteen string columns in 16-row batches with 10% NULLs, three batches of 0 to 4 bytes and three of
       9 to 16 bytes
     - pass
     -
   * - V21
     - 21
     - ``core_rst_n`` low for 4 cycles once 2,048 bytes of a 4,096-byte string's packet have left, and again
       6 cycles after a 32-row batch of eight 0 to 4-byte columns has gone in. Each time the query engine
       restarts with a descriptor and the counters are read
     - pass
     -
   * - V22
     - 22
     - three batches of one 4,096-byte string back to back, then three of eight 512-byte columns
     - pass
     -
   * - V23
     - 23
     - eight string columns of 0 to 8 bytes, then six, then four int32 columns, each set committed while
       the last batch of the one before goes in
     - pass
     -

Every case passes, so no row found a fault of the released design. The rates are far under the next
release's goal of 95 for long strings and for eight columns on one bank (44 for eight 4-byte columns in
32-row batches), as the review expects of the present fetch.

Checks seen to fail
-------------------

A scratch copy of the bench (not committed) damaged the model's expectation in four cases, and each failed
at the first packet that held the damage:

.. list-table::
   :header-rows: 1

   * - case
     - damage
     - first error
   * - 2, NULL owning more bytes than a queue
     - the 20-byte string after the first NULL of the second batch expected as bytes 32 to 51 of that NULL
     - packet 0, row 17 (batch 2 row 1), first string byte, cycle 451: expected 5c, seen 3d
   * - 3, batch switch
     - the first string byte of the seventh batch expected as 00, the zero padding that a head left in
       the batch before would read
     - packet 0, row 12 (batch 7 row 0), cycle 314: expected 00, seen 3a
   * - 4, queue mode change
     - the first batch of the eight-column set decoded with the one-column set, as if the mode stayed
     - packet 2, row 0 (batch 3 row 0), message length byte, cycle 1013: expected 0d, seen 37
   * - 21, core reset in a string
     - the model still expects the string cut by the reset
     - first packet after the reset, cycle 623: expected 10, seen 00

Results
-------

::

   signoff run signoff/row_encoder.toml --only lock,design,bench --out build/bench -v
   PASS  bench        16 of 16 items passed, 51 s
   pass run/test=string_rows,short_strings,medium_strings,long_strings,string_fetch,seed=1: BENCH PASS
   figures: ... rtl_simulation_s=22.415

The string-fetch run takes 82 us of simulated time, and the string-rows run that holds it went from 0.3 s
to 4.6 s in the sign-off's build, so the twelve runs together went from 15.3 s to 22.4 s of simulation
(limit 40 s). The row-shape figures did not move
(98, 95, 76, 64 and 62). The RTL run through the project's simulator (``BENCH_RUN``, with the cell models of
the gate-level runs) passes with the same 34 rate lines, in 7.0 s.

The mutant and coverage groups were run once with the new run in place, and coverage once more with the
run taken out of the list (not committed) for the figures before:

::

   signoff run signoff/row_encoder.toml --only lock,design,bench,mutants,coverage --out build/bench_all
   lines     99.719 % (at least 90), 2838 of 2846 covered
   branches  99.457 % (at least 90), 916 of 921 covered
   all       100 % (at least 85), 30 of 30 caught
   control   95 % (at least 70), 19 of 20 caught
   note: survivor 94 (control): rtl/dispatch.sv:1148: 'build && starts' inverted ...

.. list-table::
   :header-rows: 1

   * - measure
     - without the string-fetch run
     - with it
   * - lines
     - 2838 of 2846
     - 2838 of 2846
   * - branches
     - 916 of 921
     - 916 of 921
   * - mutants, all and control
     - 30 of 30, 19 of 20 (string-start cases record)
     - 30 of 30, 19 of 20

The new run reaches no line or branch that the other runs missed, and the control survivor is still the
inverted ``build && starts`` condition of dispatch. The cases are there for the next release's fetch, whose
queues and grant they are written against.

Not checked
-----------

* Rows V9 (cell estimate) and V13 (a document reference) have no bench case. ``+fetch_case=9`` and
  ``+fetch_case=13`` stop the run with a failure instead of passing on nothing.
* The queue fill levels, bank tags, generation bits and grant order that several rows reason about are
  inside the next release's fetch. The bench sees only the ports, so those rows are run as their stimulus
  and judged by the packets alone.
* The rates have no goal here, so a drop in them fails nothing. The window starts at the first egress beat,
  so the build time of the first packet of each set is left out.
* The cases run at seed 1 only, with LANES = 4. Case 3's coverage of end bytes and start banks assumes that
  both halves start at word 0 after a core reset, as the string-ring cases do.

Cases of the second review
--------------------------

The second review of the string fetch for the next release (design review, section String fetch of the next release, Second pass) adds the rows W1 to
W21. We added one case for each row to the same ``string_fetch`` run, numbered 24 to 44 in row order, so
``+fetch_case=24`` runs W1 and ``+fetch_case=44`` runs W21. As before, each case is stimulus from the Row
encoder interface alone and checks every packet against the model, and the RTL is the present one (the
second review's commit, 71e50bf). A case whose row names a rate prints it as ``rate NAME: N`` over at least
four full packets. The other cases send only a few batches to each result set.

Seed 1, LANES = 4. Pacing is ``row_tready`` at 1 unless the case says otherwise. The rates are those of the
whole run. A case run alone draws other data, so its rates can differ (W1 alone gives 62 and 68).

.. list-table::
   :header-rows: 1
   :widths: 6 6 52 8 28

   * - row
     - case
     - stimulus
     - result
     - rates printed
   * - W1
     - 24
     - four string columns of 17 to 64 bytes, no NULLs, 8 to 16-row batches; eight string columns with
       column 0 of exactly 64 bytes and the others of 0 to 4 bytes with 10% NULLs, 16 to 32-row batches
     - pass
     - 68, 65
   * - W2
     - 25
     - one row of two 50-byte string columns; one column of 50 bytes, ``ab`` and 50 bytes; two 16-row
       batches of eight columns whose columns 0, 3 and 7 hold 41 to 64 bytes in every second row
     - pass
     -
   * - W3
     - 26
     - one string column and three int32 columns. Four 32-byte strings, two NULLs owning 200 bytes each,
       then ``hello``; the same with two and with three NULLs of 100 to 300 bytes. At ``row_tready`` 1,
       then 16 on and 4 off
     - pass
     -
   * - W4
     - 27
     - one string column of exactly 41, 48, 61, 64 and 93 bytes in batches of 99, 85, 67, 64 and 44 rows;
       two columns of 64 bytes in 32-row batches
     - pass
     - 85, 92, 79, 82, 82; two columns 80
   * - W5
     - 28
     - four batches of one 4,096-byte string; then ``ab`` and a 198-byte string, and ``ab`` and a NULL
       owning 198 bytes. Two 20-row batches of short strings after each, one in each half
     - pass
     -
   * - W6
     - 29
     - 9 string columns (column 2 of 40 bytes), then 10, 12, 16, 9, four int32 columns, 9, a set of two
       batches of no rows under 16 columns, and 9 again. Each set is committed while the last batch of
       the set before goes in
     - pass
     -
   * - W7
     - 30
     - four string columns of 17 to 64 bytes in 8 to 16-row batches, with the data generator seeded as
       for ``+seed`` 1 to 8; then batches of 8 and 16 rows in turn
     - pass
     - seeds 1 to 8: 62, 71, 59, 65, 69, 65, 82, 64; 8 and 16 in turn: 59
   * - W8
     - 31
     - three string columns at R = 84 (accepted) and R = 85 (CAPACITY, rows dropped, ``ERRORS`` and
       ``BATCHES_DROPPED`` read); eight string columns at R = 17 and R = 1; int32, string, int64, string,
       timestamp, string at R = 17
     - pass
     -
   * - W9
     - 32
     - sixteen string columns, 0 to 4 bytes in columns 0 to 7 and 17 to 64 bytes in columns 8 to 15, 10%
       NULLs. Batches of 12, 12 and 13 rows, not 16 (below)
     - pass
     -
   * - W10
     - 33
     - nine string columns: eight batches whose columns hold a filler of 0 to 7 bytes and three 40-byte
       strings, so that each column's 40-byte strings start at every byte of a word; then two 28-row
       batches of 0 to 4 bytes
     - pass
     -
   * - W11
     - 34
     - eight string columns of 0 to 4 bytes, column 0 holding ``abc``, a 41-byte string and ``de``, with a
       filler row before them so that the 41 bytes start at every byte of a word; one column of 40 and 41
       bytes in turn, two 32-row batches
     - pass
     -
   * - W12
     - 35
     - eight times a batch of 0 to 7 bytes, a batch of 1 byte and a batch of one 4,096-byte string, so
       that the long string follows the short batch in its own half. At ``row_tready`` 1, then 16 on
       and 4 off
     - pass
     - 44; 16 on, 4 off: 42
   * - W13
     - 36
     - four string columns. Six two-row batches whose last row holds 41 to 64 bytes, each followed by a
       16-row batch of 0 to 8 bytes. ``row_tready`` low one cycle in four
     - pass
     -
   * - W14
     - 37
     - from a core reset, 4,080 bytes in half 0, a short batch in half 1, then a batch whose column starts
       at word 510 with 10 bytes and a 50-byte string from byte 4,090; again with 8 and 15 bytes before it
       (bytes 4,088 and 4,095)
     - pass
     -
   * - W15
     - 38
     - four string columns with one 41 to 64-byte string a row, in column r mod 4. A filler of up to 38
       bytes before each one makes a column's long strings start in banks 0, 1, 2 and 3 in turn from its
       first word. Batches of 16, 16 and 12 rows
     - pass
     -
   * - W16
     - 39
     - ``ab``, then NULLs owning 41, 64, 100 and 200 bytes between strings of 3, 20, 20 and 4 bytes, in one
       column and in column 0 of eight. At ``row_tready`` 1, then random at 75%
     - pass
     -
   * - W17
     - 40
     - sixteen columns holding 9 to 16 string columns of 0 to 4 bytes, with int32 columns after the first
       strings (7 for nine strings, none for sixteen), one batch of 28 to 16 rows each, each set committed
       during the batch before
     - pass
     -
   * - W18
     - 41
     - four string columns of 0 to 8 bytes, in four 8-row batches whose first row of each column is in
       turn a NULL owning 12 bytes, a NULL owning 60 bytes, a 50-byte string and an empty string
     - pass
     -
   * - W19
     - 42
     - three batches of one 4,096-byte string, then three of eight 512-byte columns, every column with a
       validity bitmap
     - pass
     -
   * - W20
     - 43
     - eight string columns at R = 17, 1 and 32; int32, string, int64, string, timestamp, string at R = 17
       and R = 5
     - pass
     -
   * - W21
     - 44
     - one and four string columns. A 16-row batch whose last row is a NULL owning 64 to 300 bytes, then
       short strings in the other half; again with a batch of no rows between, so that the short strings
       land in the same half
     - pass
     -

Every case passes, so no row of the second review found a fault of the released design. The rates are
again far under the next release's goal of 95. W7 at seed 1 gives 62, the ``long_strings`` figure, since
its data are the same.

Some rows ask for stimulus that the interface does not allow, and the cases come as close as it does:

* W9 asks for R = 16. Eight columns of 17 to 64 bytes at 16 rows need about 4,700 string bytes, over the
  4,096 of a half (Staging capacity), so each batch takes the most rows up to 16 that fit.
* W12 asks for the 4,096-byte string at every start byte. A string column starts on a word and this
  string fills all 512 words of its batch, so the batches before it move its first word, not its byte.
* W17 asks for int32 columns between the string columns. A set has at most 16 columns, so only 16 - S
  of them fit.
* W10's first row in each column is a filler of 0 to 7 bytes that sets the start byte of the 40-byte
  strings after it.

W8's eight-column and mixed sets run again in case 43, with R = 32 and R = 5 added.

Verilator crashed (exit -11) in case 40 in the first sign-off run. The case picked the next column set with
a conditional whose arms were a list entry and null. The simulator ran it. As an if statement it passes in
both, and a build with only that line changed back crashed again.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

A scratch copy of the bench (not committed) sent each batch below as built and handed the model a damaged
copy. Each run failed at the first packet that held the damage, then at the end-of-run counters or the
idle timeout:

.. list-table::
   :header-rows: 1

   * - case
     - damage
     - first error
   * - 25 (W2)
     - column 1 of the two-column row expected to start with 00, the zero fill after column 0's 50 bytes
     - packet 0, row 0, byte 65 of the row, cycle 121: expected 00, seen 4f
   * - 26 (W3)
     - ``hello`` expected as the first five bytes owned by the NULL in row 4
     - packet 0, row 6, byte 11 of the row, cycle 232: expected 36, seen 68
   * - 28 (W5)
     - the last word of the fourth 4,096-byte string expected as zeros, as if word 511 was never read
     - packet 3, row 0 (batch 4), byte 4,099 of the row, cycle 1030: expected 00, seen e4
   * - 31 (W8)
     - the 85-row batch expected as accepted, with its first 84 rows
     - packet 0, row 104 (batch 3 row 0), byte 4, cycle 479: expected 18, seen 2c
   * - 39 (W16)
     - the NULL owning 100 bytes expected as a 100-byte string
     - packet 1, row 5 (batch 4 row 5), byte 4 of the row, cycle 438: expected 97, seen 33

Results of the second review's cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

   signoff run signoff/row_encoder.toml --only lock,design,bench --out build/bench -v
   PASS  bench        16 of 16 items passed, 50 s
   pass run/test=string_rows,short_strings,medium_strings,long_strings,string_fetch,seed=1: BENCH PASS
   figures: ... bench_long_strings_pct=62 rtl_simulation_s=21.03

The string-fetch run now takes 134 us of simulated time (82 us before) against its 150 us watchdog, so
the watchdog has 16 us to spare. The list that holds it took 5.3 s in a Verilator build with the
sign-off's options, against 4.6 s before. The twelve runs came to 21.0 s in this sign-off run and 20.8 s in
the one below (limit 40 s). The total moves with the machine's load by more than the 0.7 s added here: the
coverage run without the new cases gave 26.4 s. The row-shape figures did not move (98, 95, 76, 64 and
62), and the 34 rate lines of cases 1 to 23 are unchanged.

The RTL runs through the project's simulator (``BENCH_RUN``, with the cell models of the gate-level runs)
pass too. ``+test=string_fetch +seed=1`` prints the same 53 rate lines as Verilator, and the whole list
prints the same four figures.

The mutant and coverage groups were run once with the new cases, and coverage once more with cases 24 to
44 left out of the full run (not committed):

::

   signoff run signoff/row_encoder.toml --only lock,design,bench,mutants,coverage --out build/bench_all
   lines     99.722 % (at least 90), 2866 of 2874 covered
   branches  99.461 % (at least 90), 922 of 927 covered
   all       100 % (at least 85), 30 of 30 caught
   control   95 % (at least 70), 19 of 20 caught
   note: survivor 94 (control): rtl/dispatch.sv:1148: 'build && starts' inverted ...

.. list-table::
   :header-rows: 1

   * - measure
     - without cases 24 to 44
     - with them
   * - lines
     - 2866 of 2874
     - 2866 of 2874
   * - branches
     - 922 of 927
     - 922 of 927
   * - mutants, all and control
     - not run
     - 30 of 30, 19 of 20

The uncovered lists of the two coverage runs are the same, so the new cases reach no line or branch that
the other runs missed. The totals differ from the first record's (2846 lines), and dispatch has changed
since then (81c2af3), so the two records' figures are not compared. The control survivor is still the inverted ``build && starts`` condition of dispatch.

Not checked in the second review's cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Most rows reason about parts inside the next release's fetch: the stream queue's head, slots and
  record of handed strings, the generation bits, the drop rule, the shared offset word, the bank tags
  and the release at the last grant. The bench sees only the ports, so those rows are run as their
  stimulus and judged by the packets alone. The cell and flop counts of W9 have no case.
* W9, W10, W12 and W17 differ from their rows as listed above.
* The rates have no goal, and W7's eight seeds reseed only the data generator inside one run, not the
  ingress gaps or the bus.
* Only five of the 21 cases had their checks damaged on purpose (W2, W3, W5, W8 and W16).
* The cases run at seed 1 only, with LANES = 4. The mutant group was not rerun without the new cases.
