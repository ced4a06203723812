Design review
=============

The plan was reviewed before design work by reading it against the requirements, once for ordinary
operation, once for limits, errors and mode changes, and once for budgets. A second reading of the plan
added cases S1 to S4. Each row gives the failing case, its severity, the fix that the design now carries and
the test or run that covers it. "Bench" names a run of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Every column started in bank 0, so word r of every 64-bit column sat in bank r mod 4. With one word
       register a column and three cycles from address to data, an int64 column gave one row in three
       cycles (the workload about 86%, four int64 columns about 57%).
     - serious
     - Column c starts in bank c mod 4, and each fixed-width column has a read-ahead queue of four words
       filled by credit.
     - bench workload figure; bench narrow run with four int64 binary columns at 95% of the byte bound
   * - R2
     - A 30-row packet closing behind a full 8 KB packet that is still draining waits about 170 cycles for
       its header, against the 7-cycle bound. A packet left open at a batch end waits for the next batch.
     - serious
     - The packer holds a packet's last segment until the draining buffer is within a few beats of its end,
       and a packet closes at a batch end when the next batch's first row has not arrived.
     - assertion of the bound in the packet unit, active in every run; bench small-packet run after full
       packets
   * - R3
     - A binary timestamp was only byte-swapped, so 2024-01-01 read as 2053-12-31, because the protocol
       counts from 2000-01-01. A binary int8 went out as 1 byte, which no protocol integer type decodes.
     - serious
     - The lane subtracts 946,684,800,000,000 us, and int8 and int16 go out as 2 bytes.
     - bench fixed-value run (2000 epoch, 2024-01-01, a negative time, NULL, int8 -128 and 127)
   * - R4
     - With one row header a cycle, one int64 column (19-byte rows) reaches 59% of the byte rate and three
       int16 columns 78%.
     - serious
     - A row's header travels with the lane that carries its first field, so up to LANES rows start in one
       cycle.
     - bench narrow run (one int64 column, three int16 columns) asserting 95% of the bound
   * - R5
     - The commit breaks on a one-sided reset or a late write: hresetn alone cleared the request toggle, a
       core reset left the core on defaults, and the core captured live registers, so an illegal set or a
       torn packet size could pass.
     - serious
     - A commit checks the set and copies it into a commit register that alone crosses, held until the
       acknowledge. Level handshakes recover from either reset, and after a core reset the core asks for
       the commit register again.
     - bench reset runs (each reset alone in every cycle of a commit handshake), bench register run
   * - R6
     - A clock gate held closed through a synchronous reset leaves a stale string chunk in lane stage 2,
       which reaches the packer after the release, and leaves valid bits unknown at power-up.
     - serious
     - Every gate's enable is forced on while its domain is in reset, or the valid and control flops stay
       ungated.
     - bench core reset while the lanes hold data; four-state simulation after reset
   * - R7
     - A two-stage synchronizer on hresetn released the slave two cycles late, so an address phase in those
       cycles was ignored but answered OKAY.
     - serious
     - hresetn is the AHB bus reset, released in step with hclk, and the hclk domain takes it directly as
       its synchronous reset.
     - bench write and read-back in the first hclk cycle after hresetn rises
   * - R8
     - A dropped last batch never ended its result set: the open packet never closed and the next query ran
       on the old configuration.
     - serious
     - The end-of-result-set flag acts once the descriptor has been read, even when the rows are dropped,
       and a descriptor-only batch of 0 rows ends a result set.
     - bench error run (oversize last batch, early tlast on a last batch, 0-row end batch)
   * - R9
     - The ECO's rule of replacing each banned cell by a larger one of the same function has no target for
       16 xp33 functions, and the stock list bars every xp cell already.
     - serious
     - The base keeps the stock list, and the ECO decomposes every banned instance into cells that neither
       list bars.
     - ECO sign-off run and its banned-instance count (not built yet)
   * - R10
     - A 12 um ingest strip leaves rows beside the staging macros without taps.
     - serious
     - The ingest strip is at least 16 um wide and every macro channel at least 15 um.
     - CI's early run on the placed design; floorplan check script
   * - R11
     - The 19 staging macros draw 35 mW over about 9,950 um2, which scales to 3.1% to 5.9% of drop against
       the 3% limit.
     - serious
     - The two staging pairs are set apart, and the drop is measured on the floorplan with each bump as its
       16 um pad footprint before the outline is frozen.
     - floorplan drop analysis; sign-off power and ir checks
   * - R12
     - The reserved M7 tracks leave 0.160 um gaps, so no M7 strap can join M8 to M6.
     - serious
     - Each M8 strap lies over an M6 strap of its net, joined by minimum-width M7 wires on fixed unreserved
       tracks, with the V6/V7 cut count sized against the current.
     - first grid build with sign-off's grid, ir and drc checks; floorplan check of the reserved tracks
   * - R13
     - core_rst_n falls between edges while a beat is being handed over. The ready flop has a synchronous
       reset, so the beat completes at the next edge and is lost. ``row_tvalid`` behaves the same way.
     - moderate
     - ``arrow_tready`` and ``row_tvalid`` are cleared after their flops by the asynchronously asserted
       reset. A frame cut by a core reset is abandoned, and the NIC resets the TCP receiver with core_rst_n.
     - bench assertion that no handshake completes while core_rst_n is low, with resets between edges
   * - R14
     - 128 workload rows need 4,352 fixed-width bytes against 4,096, and two string columns of 129 offsets
       need 66 words of 64.
     - moderate
     - Only end offsets are stored, the workload uses 64 to 112 rows, and the interface document gives the
       capacity rule.
     - bench error run at the largest batch that fits and one beat over
   * - R15
     - A buffer that frees only when its drain ends gives 2B beats in 2B + d cycles: 93% at 1 KB and about
       60% at 256 bytes.
     - moderate
     - A buffer takes writes from the cycle after the read of its last word is issued, the packer learns
       a cycle ahead that it will, and the first word of the packet after next goes to its header register
       early, so no cycle is lost between frames when the next packet has closed (see S4).
     - bench small-packet run; the project bench's 256-byte packet runs, each held to 95 beats in 100
       cycles (see S4)
   * - R16
     - The plan's estimate makes three lanes nearest 48,000 cells, but the workload needs 8.65 slots a row,
       so three lanes give a figure of 94.
     - moderate
     - The workload's integers are uniform over their full range, and the lane count chosen at the first
       synthesis is checked against the throughput figure.
     - sizing record in runs/; workload figure at the chosen LANES
   * - S1
     - A commit made during query 1 is not taken while the core is busy. Query 2's first batch is parsed
       with query 1's types, and with back-to-back queries the new set is never taken.
     - serious
     - Each batch carries the configuration it was parsed with. The core takes a commit at the boundary
       between result sets, and ingest does not take the next result set's descriptor while a commit is
       under way. Software waits for COMMIT_BUSY to fall before the next query starts.
     - bench register run: back-to-back queries with a commit between them
   * - S2
     - A NULL string that owns bytes in the Arrow buffer shifts every later string of its column if the
       byte queue advances by the length sent.
     - serious
     - Each string is read from its own start offset, so a NULL's bytes are skipped.
     - bench random runs with NULL strings that own bytes
   * - S3
     - A core reset alone leaves the query engine in mid-batch, so a data beat is parsed as a descriptor.
     - moderate
     - The integration notes require the NIC to reset the query engine's sender with core_rst_n, and the
       first beat after a core reset is a descriptor.
     - bench reset runs, whose engine restarts with a descriptor
   * - S4
     - With a buffer freed only at the end of its drain, 256-byte packets leave at about 70% of the egress
       rate, below the requirement.
     - serious
     - As R15. The byte rate at 256-byte packets stays below 32 a cycle by the partial last beat of each
       packet, because packets hold whole rows, and by idle cycles when packet lengths vary, most of them
       before a packet with more beats than the one ahead of it.
     - bench small-packet run, which reports the egress rate (0.97 beats a cycle); project bench runs
       ``small_packets`` (0.99), ``small_workload`` (0.95) and ``single_rows`` (1.00)

Several string starts a cycle
-----------------------------

The change that lets up to LANES strings of 1 to 8 bytes start in a cycle was reviewed against the
requirements and the changed plan alone, working concrete cases with bank numbers and cycle counts. T1 to T7
are the faults shown, T8 to T10 the cases that the plan leaves undecided. The directed cases are the
``string_starts`` test of the bench's errors run and, until the row-shape runs took their place, the
``string_rates`` probes of its string-rows run (``runs/string_start_cases.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - A row of eight strings of 0 to 4 bytes in 32-row batches: each column's 33 end offsets come in three
       beats, and the offset engine holds one beat, so ingest takes 2.9 to 3.4 cycles a row against the 2.0
       that four fields a cycle need. The plan had the lanes binding at about 91%.
     - moderate
     - Two offsets beats queue ahead of the offset engine, field fetch reads end offsets in a walker of its
       own, and its offset queue holds eight words. The row is now held by the string banks (see T3).
     - bench string-rates probe: 79 for this row (55 before)
   * - T2
     - The string-rows row in 32-row batches: five offsets beats a string column through the one-beat
       engine make ingest bind at 2.25 to 2.5 cycles a row, above the egress's 2.13.
     - moderate
     - As T1, and a batch's strings are placed after those of the last batch in its half, so their bytes
       need not wait for that batch's release.
     - bench string-rows run (95) and string-rates probe at 32-row batches (97)
   * - T3
     - Eight short strings a row need 2.88 starts a cycle at 2.0 cycles a row, but four lanes that each offer
       one string from different columns reach on average 2.73 distinct start banks a cycle, fewer with
       strings on two words or with a grant that stops at the first refused lane. The plan's 1.7 cycles a
       row counted words over four banks.
     - moderate
     - Offers are granted oldest first, and the queue holds eight groups, so strings that lose their banks
       are read before their row reaches the head. Two offers a lane are not built. Listed as open.
     - bench string-rates probe: 79 for the eight-string row
   * - T4
     - Strings of 9 to 27 bytes keep the 32-byte reads and one start a cycle: four columns of 10-byte strings
       run at 1 row in 4 cycles against the 1.97 that 32 bytes a cycle allow.
     - moderate
     - None yet. Strings of up to 12 bytes could take the word path. Listed as open.
     - bench string-rates probe: 58 for four 10-byte string columns
   * - T5
     - Four 1-byte strings of one column start in the same word of bank 0. The plan let strings share a bank
       when they read it at the same address, but each bank's pair of words is aligned to one string only, so
       granting all four would give three of them wrong bytes.
     - serious if built as written
     - A bank is free for a start only when no granted string starts in it. Strings that start in one word
       go in different cycles, and a string that only ends in the word may share it.
     - bench string-starts case of 1-byte and 3-byte string columns; a scratch grant rule that shared the
       aligner failed it at the first row
   * - T6
     - A batch dropped after its first string column's bytes were written is never fetched, so a rule that a
       half waits until its strings have been read would never free it, and a batch of no rows has no rule.
     - serious if built as written
     - A dropped batch and a batch of no rows release their half and string space when ingest has finished
       with them.
     - bench string-starts case: five faults in or after the second string column, batches of no rows, then
       good batches in both halves
   * - T7
     - The plan's text counted 33 end offsets in 8 words, and ingest at 1.7 times ahead of the egress for
       the workload row without the offsets beats (1.25 to 1.3 times with them).
     - minor
     - The plan's rate table is corrected with the measured figures of the probes.
     - plan, section Sizes and rates
   * - T8
     - A batch whose last beat is an offsets beat has its words written after ``arrow_tlast``, and the plan
       does not say that fetch waits for them.
     - undecided in the plan
     - Ingest holds the half until the offset engine has written its last word.
     - bench string-starts case: string columns of empty strings ending on an offsets beat, each followed
       at once by a batch of strings
   * - T9
     - A half whose only strings lie in word 0 is reused by a batch whose first string beat writes words 0 to
       3, and the plan does not say which cycle counts as read.
     - undecided in the plan
     - String-byte beats of the next batch wait for dispatch to release the half.
     - bench string-starts case of batches with one string in word 0
   * - T10
     - A word read while the channel holds a landed long-string read and every hold is taken could overwrite
       the landed data.
     - undecided in the plan
     - A third hold saves a landed string read before a word read of its half uses the channel.
     - bench random and workload runs with mixed short and long strings; no directed case

String placement and offset prefetch
------------------------------------

The changes for the string-rows rate (two offsets beats queued ahead of the offset engine, each batch's
strings placed after those of the last batch in its half and around the half's 512 words, a prefetch walker
for end offsets with a queue of eight words, and a dispatch queue of eight groups with short-string grants
by age) were reviewed from the changed plan, unit and interface documents, and then against the RTL with
directed cases. Word numbers are those of half 0 after a core reset, where ingest fills half 0 first and the
halves alternate, batches of no rows included. To keep a batch unread in dispatch, several cases hold
``row_tready`` low after two rows of 4096 bytes, which fill both packet buffers.

U1 is the fault shown, U8 and U11 are cases that the documents leave undecided, and the other rows are
cases that hold. The directed cases are the bench runs ``string_ring``, ``string_release`` and ``string_reuse``, which run
with the errors and string-starts run; ``string_reuse`` failed on the RTL before the fix of U1 (commit
9eb29aa) and passes after it. For each case that holds, a scratch change of the RTL that breaks the rule was seen to
fail it. These changes were not kept, except those of U10 and U11, which stood as patches that
``make grant-order-case`` applied to a copy of the RTL until the second RTL freeze. The string fetch of
that freeze has no short-string grants by age and no build-time batch ends, so both cases left with the
dispatch they tested; ``make string-checks-case`` now applies damaged copies for the new fetch's rules
(``first_gets_all`` for the bank grants, ``one_release_a_batch`` and ``one_release_a_half`` for the
release), recorded in runs/checks_string_fetch.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - U1
     - A marker or a dropped batch between two string batches of one half. A (words 0 to 311) waits in
       dispatch behind full packet buffers. B, C and D have no rows, or C is dropped for any of the four
       faults, so staging stops counting C and takes E into half 0 while A is unread. A marker, or a batch
       dropped in the descriptor check, sets the half's held words to 0. A batch dropped later sets them
       to its own 100 words. E's 300 words then pass the fit test against C instead of A, go in at once
       (312 around to 99, or 412 around to 199) and overwrite A. A's first row comes out with E's bytes
       from its string byte 120 on, the next packet is wrong as well, and the bench then sees no progress
       for 60,000 cycles. All six kinds fail in this way.
     - serious
     - A marker or a dropped batch leaves the half's string end and held words as they were, so the next
       batch is placed after the last batch whose strings can still be read and is checked against that
       batch. ``string_reuse`` failed on the RTL before the fix and passes after it.
     - bench ``string_reuse`` in the errors run (``+reuse_kind=N`` runs one kind)
   * - U2
     - The fit test at exactly 512 words, with the egress held. A (0 to 311) and C (312 to 511) add up to
       512, so C's string bytes must go in while A is unread. C (0 to 199) and E (200 around to 0) add
       up to 513, so E's bytes must wait for C's release.
     - none
     - None needed: C goes in and E waits. A scratch test of 511 words makes C wait. Scratch tests of
       513 words, or with no test at all, let E in, and C's first row then comes out wrong.
     - bench ``string_ring``, exact fit
   * - U3
     - Short strings across word 511 to word 0. The second word of such a string is at bank 0, address 0,
       and its end offset is above 4095. The strings go in at once (A 0 to 299, C 300 to 499, E 500 around
       to 51) or after a wait (A 0 to 509, C 510 around to 29). Consecutive batches of short strings in
       both halves also make offers of two halves meet at each batch boundary.
     - none
     - None needed. A scratch short read that keeps address 127 for the second word fails at row 25 of
       the first wrapping batch.
     - bench ``string_ring``, short strings across the wrap
   * - U4
     - Long strings across the wrap. One string runs from byte 4088 to 8183, so its end offset of 8184 is
       the largest one possible. A string that starts at byte 4096 begins its first read at word 511.
       In a batch with three string columns, column 2 takes words 507 around to 0 and column 3 starts at
       word 1.
     - none
     - None needed. A scratch four-word read that stops at word 511 fails at the first string.
     - bench ``string_ring``, long strings across the wrap
   * - U5
     - A batch dropped for each fault of the interface document's Errors section (row count 129, 4097
       string bytes, ``arrow_tlast`` early in the bytes, ``arrow_tlast`` missing, an offset under the one
       before). Each sits between string batches, both before the wrap and across it, with the egress
       free.
     - none
     - None needed with the egress free, because the batch before the dropped one has been released by
       the time the next batch is taken (see U1 for the egress held).
     - bench ``string_ring``, faults before and across the wrap
   * - U6
     - Batches of no rows between string batches of one half. Batches of empty strings whose last one
       to five beats are offsets beats, so the offset engine and its queue of two beats write words after
       ``arrow_tlast``, are each followed at once by a string batch.
     - none
     - None needed: a half is handed to fetch only after the engine and the queue are empty.
     - bench ``string_ring``, markers between string batches
   * - U7
     - A core reset while C's string bytes wait for, or go into, words 425 around to 287, with A in
       words 0 to 424. After the reset the batches start again at word 0.
     - none
     - None needed: the reset clears each half's string end, held words and batch count.
     - bench ``string_ring``, core reset in the ring
   * - U8
     - Result sets of six, two and three columns back to back, one of them with no string column. The
       two-column set keeps the string kinds of columns 2 to 5 from the wider set, and its descriptors
       give non-zero lengths for columns 2 to 15.
     - undecided in the interface
     - Ingest masks every column at or above the column count, so the run holds. The interface document
       (Ingress framing) should say that those lengths are ignored.
     - bench ``string_ring``, result sets of different widths
   * - U9
     - Eight string columns of 32 rows, sixteen of 16 rows, and eight between int8 columns. Every column
       starts a new offset word in the same row (rows 0, 4, 8 and so on), so one row needs 8 or 16 words
       against the queue's eight. Some batches have NULLs, empty strings and strings of one full word.
     - none
     - None needed: the walker stops while the queue is full. A scratch walker that issues into a full
       queue trips the fetch overrun check, and the first eight-column batch comes out wrong.
     - bench ``string_ring``, offset queue
   * - U10
     - The grant order. Can an offer wait forever, and what happens when offers of two halves meet at a
       batch boundary?
     - none
     - None needed. The first place of the order is granted whenever short strings have the turn, which
       comes at least every other cycle, so an order that is one cycle stale only delays an offer. Offers
       of the younger half wait until the older half's offers are read. A scratch grant that ignores the
       half fails at a batch boundary of the U3 case. An order by lane alone lowers only the printed rates
       (eight strings 79 to 63, string rows 95 to 91), so dispatch now asserts the rule itself
       (``grant_by_age``): in a turn of short strings, an offer is granted exactly when its half is that of
       the first offer and no offer granted ahead of it wants one of its banks, with the offers ranked by
       their ages in the cycle before. Copies that grant in lane order, through the registered order or
       through the grant itself, fail the string rows run on it at 221 ns. Note that short strings have
       the turn while ``word_turn`` is high, the reverse of what its declaration's comment says.
     - bench ``string_ring``, short strings across the wrap; row-shape runs; ``make grant-order-case`` (release 1.0)
   * - U11
     - Dispatch releases a half through one bit for each half, so if the last slots of two batches of one
       half were built in one cycle, one release would be lost and the half's next batch that does not
       fit beside the batch before it would wait forever.
     - undecided in the plan
     - Not reached. With batches of one short string and batches of no rows between them, queued behind
       full packet buffers, a build held at most two batch ends, always of different halves. A count of
       releases for each half would remove the hazard. Dispatch asserts that a build ends at most one
       batch of each half (``one_end_a_half``), on the slots that feed the release bits. Every bench run
       passes it, and a copy that marks every row end as a batch end fails it in the random run.
     - bench ``string_release``; ``make grant-order-case`` (release 1.0)

String fetch of the next release
--------------------------------

The string fetch that the plan gives for the next release (a byte queue for each string column filled by
word reads granted by need, emptied in row order through a five-word head window, queues joined or split by
the count of string columns, and the release of a half once its string words are granted) was reviewed
against the requirements and the plan alone, before any RTL. The review worked each case by hand through the
rules as written, and two small cycle models, not kept, gave the rates in the table, which are estimates.
A figure that ``scripts/review_rates.py`` recomputes says so, and every other rate of those models is
marked not reproduced (section Review of the row-shape work, X6). V1 to V4 are serious faults, V5 is a case that the plan left undecided, V6 to V8 are moderate and V9 to V13
minor, and V14 to V23 are cases that hold. Every fix is now in the plan (sections Rates of the specified
memories and String fetch) and the units document (section String reads).

Each row's case runs as a directed case of the testbench's ``string_fetch`` run (``+fetch_case=N`` runs one
alone), which checks every packet against the reference model on the present RTL. All of them pass there,
so none found a fault of release 1.0. Rates are printed and not judged, and the next release's internals
(queue fill levels, tags, grant order) are not seen at the ports (``runs/string_fetch_cases.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The depths follow from column means, but a row is sent column by column. While one long string
       is sent, its column alone carries up to four words a cycle, and by the plan's own rule (4r words
       plus the five-word window) that needs 21 words. The queue model gave the following, first with a
       same-cycle free and then with a registered one (not reproduced). Eight string columns, column 0 of 64 bytes and the rest of 0 to 4 bytes, with
       8-word queues, 81 / 67%. Eight columns of 256 bytes, 45 / 37%. One column of 64 bytes with 16
       joined words, 100 / 82%. One column of 4,096 bytes, 88 / 70%. Four columns of 1,024 bytes, 89 /
       73%. Nine string columns with column 0 of 64 bytes and eight empty ones (4-word split queues),
       28 / 22%.
     - serious
     - Size each queue for one string at four words a cycle: at least 24 words with a registered free,
       or 20 if a free reaches the request in the same cycle. At 24 words every case on the left gave
       100% in the model (not reproduced). Eight 24-word queues would add 8,192 flops (about 16,400 cells). The plan takes
       the cheaper form: the stated depths for strings of up to 40 bytes, and one 24-word stream queue
       that reads longer strings in row order, with the column queue passing their bytes as it passes a
       NULL's.
     - bench ``string_fetch``, case 1: the six queue-depth shapes on the left, ``row_tready`` at 1 and then
       low one cycle in four; rates 62 to 92 printed
   * - V2
     - A NULL that owns more bytes than its queue holds, while its queue's words are in flight. Eight
       string columns (8-word queues). In column 0, row 0 is a NULL owning 100 bytes and row 1 is a valid
       string of 20 bytes at bytes 100 to 119 (words 12 to 14). Queue 0 is granted words 0 to 3 and 4 to
       7 in cycles 0 and 1. The NULL's slot has no bytes, so it is built at once, say in cycle 3, and its
       head moves to word 12, past ``fill_word`` 8. The queue drops its words and asks for words 12 to 14,
       which go to slots 4 to 6. But words 4 to 6 land there in cycles 4 and 5, and a bank tag holds only
       the queue and slot, so the landing looks like words 12 to 14. Row 1 then carries bytes 32 to 51
       of the NULL. The same happens when a smaller NULL's head passes words that are still in flight. A
       drop that compares a head still in one batch with a ``fill_word`` already in the next half can
       also throw away good words.
     - serious
     - Give each queue a one-bit generation that every bank read carries (12 flops), and throw away a
       landing whose generation is old. Keep counting dropped words in ``in_flight`` until they land.
       Apply the drop only while the head and the fill pointer are in the same batch. Count a column as
       requested once its fill pointer has passed its last word, whether by request or by a skip.
     - bench ``string_fetch``, case 2: NULLs owning 100 bytes among eight columns and 200 bytes in one
       column, ``row_tready`` at 1 and at 75%
   * - V3
     - A queue passes from one batch to the next. Batch A in half 0 has one string column of three rows
       ("ab", "cde", "f"), which use bytes 0 to 5 of word 0 (slot 0). Batch B in half 1 follows batch Z,
       whose 48-byte string used words 0 to 5, so B's column starts at word 6 (bank 2) with "ghijk" and
       "lm". Slots are the low bits of the word index, so word 6 must go to slot 6 and not to the next
       slot (1), which leaves a hole. In an 8-word queue, B's word 8 needs slot 0 while A's word 0 is still
       there. The head advances only by the bytes that slots take, so after "f" it is at byte 6 of A's
       word 0, and "ghijk" would be taken from A's zero padding and slot 1. No rule reloads the head with
       B's ``string_base``, or bounds the comparison of a head in A with a fill pointer in B.
     - serious
     - Each string field carries its start address (half and byte, from the end offset before it or
       ``string_base``), and the slot builder loads the head from it, so the head handles a batch switch,
       padding and a NULL the same way. At a switch the tail moves on by up to three slots to the first
       slot of the new first word's bank. Those slots count as passed, so a bank still lands only in
       slots of the form 4k + b.
     - bench ``string_fetch``, case 3: batches of one to three rows of 0 to 9 bytes, run until every end
       byte in a word and every start bank was reached
   * - V4
     - The queue mode changes while the queues still hold the previous result set's tail. Result set 1
       has one string column of 64-byte strings, so queue 4 is the tail of queue 0 and holds words of its
       column. Result set 2 has eight string columns of 0 to 4 bytes. Its first batch is ingested at once
       (the commit was taken at the last descriptor of result set 1), and queue 4 starts column 4 over
       the words that queue 0 has not yet passed. The same fault appears from sixteen string columns to
       eight, where the upper half of queue q still holds column q + 8, and from eight to one. Within a
       result set the mode cannot change, because every batch has the configured columns.
     - serious
     - A mode change takes effect only at a result-set boundary, once the slot builder has passed the
       last string of the result set before. Until then the queues do not request the new result set's
       words. This costs one queue drain (about 20 cycles) for each change of mode.
     - bench ``string_fetch``, case 4: result sets of 1, 8, 16 and 1 string columns, each committed during
       the last batch of the one before
   * - V5
     - A batch whose string column has no bytes, for example four empty strings or NULLs owning none
       (offsets all 0, byte buffer length 0). The column has no words, so neither ``fill_end`` nor "the
       last word of its column" exists. Read literally, the half is never released, and ingest stops
       once both halves hold such batches. A batch with no rows has the same question for every queue.
     - undecided in the plan
     - A column without words counts as requested at once, and its queue moves on to the next batch at
       once. A batch with no rows is passed over by every queue.
     - bench ``string_fetch``, case 5: empty strings, a batch of no rows, NULLs owning no bytes, then short
       strings
   * - V6
     - Split mode pairs string columns q and q + 8 on one physical queue, which shows one window. With
       9 to 11 string columns, column 8 of row r and column 0 of row r + 1 can fall in one four-slot
       cycle (with nine columns in three rows out of four), and the second then waits a cycle. The queue
       model gave 75% for nine columns of 0 to 4 bytes, 83% for ten and 91% for eleven, and 100% for
       twelve or more (not reproduced).
     - moderate
     - Split only S - 8 queues, and pair string columns that are at least LANES apart on both sides
       around the row. The plan pairs string column 8 + k with k + max(0, 8 + LANES - S), which with four
       lanes gives column 3 + k for nine columns and k for twelve or more. With five lanes and nine
       string columns no pair is far enough apart, so the split halves there get a window each.
     - bench ``string_fetch``, case 6: 9, 10, 11 and 12 columns of 0 to 4 bytes; rates 80, 80, 77 and 76
       printed
   * - V7
     - A large batch after a small one. The plan says fetch does not wait "as long as ingest runs ahead
       of the egress". But a half is ingested whole before fetch reads it, and the batch two back in the
       same half must be released first. For each pair of batches, fetch therefore needs at least
       ingest(b) + fetch(b) for the larger batch b. String-rows shape in alternating 32- and 64-row
       batches: 1.6 x 64 + 3 + 2.0 x 64 = 233 cycles, against 2.13 x 96 = 204 for the pair's egress, so at
       most 86% at the ingest rate as built (96% at the memories' 1.2 cycles a row). Eight short-string
       columns in alternating 16- and 32-row batches give at most 71%. These three figures are not
       reproduced. The sum as written gives 87.6% and 98.4%, and the rate model gives 91.9 and 72.2 for the
       two shapes with release 1.0's end offsets, and 95.1 and 82.1 with 12-bit end offsets five to a word
       (``scripts/review_rates.py``).
     - moderate
     - State the condition ingest(b) + fetch(b) + release ≤ egress(a) + egress(b) for batches a then b,
       and give the figures above as limits of whole-batch halves. The plan states the condition, and
       its rate model gives the bound of each row shape with random batch sizes. The bench prints the
       alternating-size rates without a goal.
     - bench ``string_fetch``, case 7: string rows in alternating 32 and 64-row batches (84 printed), eight
       short columns in 16 and 32-row batches (64)
   * - V8
     - The goal of four fields a cycle for every row shape against the offset memory, which gives S / 4
       cycles a row to ingest and to fetch, exactly the lanes' bound when every column is a string. With
       the descriptor and the hand-over, eight 0 to 4-byte columns give at most 94% in 32-row batches and
       89% in 16-row batches. Sixteen string columns (at most 16 rows a batch from 64 offset words) give
       at most 94%. These three are not reproduced, and the rate model gives 96.3, 92.8 and 96.3 for them
       with release 1.0's end offsets. One 4,096-byte string a batch takes 3 + 1 + 128 = 132 ingest cycles
       against 128.3 at the egress, so at most 97% (recomputed by ``scripts/review_rates.py``). The interface's "a little below" gives no number to verify.
     - moderate
     - Give these bounds in the interface (Throughput) as limits of the specified staging memories. The
       interface gave 87.0 for rows of eight short-string columns in batches of 16 to 32 rows, with 83
       required of them, and the plan's rate model gave the other shapes. X1 replaces this: the 87.0
       followed from 16-bit end offsets, five 12-bit end offsets a word allow 96.0, and 95 is required.
     - bench ``string_fetch``, case 8: eight short columns at 32 and 16 rows, sixteen at 16 rows, one
       4,096-byte string a batch (72, 69, 73, 80 printed); plan, section Rates of the specified memories
   * - V9
     - Cell estimate. An AO222 picks one of three inputs, which is two two-input multiplexer equivalents
       and not three, and an N:1 select also needs an OR tree. Per bit, 8:1 takes 3 AO222 and an OR3, and
       24:1 takes 8 AO222 and three OR cells. Head windows then come to 8 x 5 x 64 x 4 = 10,240 cells,
       plus about 1,300 for the 16-slot windows of the joined queues. Slot select comes to 4 x 3 x 64 x
       11 = 8,448, and the aligners to 4 x 16 x 8 x 4 = 2,048. That is 22,000 against the table's 13,300,
       so the total is about 37,000 cells and not 28,500 (before V1's fix).
     - minor
     - Correct the ratio and add the joined windows and the select decode. The plan's estimate, with the
       stream queue of V1 added, came to about 48,000 cells, and to about 56,000 with the parts that the
       second pass found missing (W9).
     - plan, section String fetch (Registers and size); nothing to see at the ports
   * - V10
     - Register widths. ``in_flight`` (3 bits) cannot count eight words in flight in an empty 8-word
       queue, nor the 14 to 16 that a joined queue needs. ``held`` (4 bits) cannot count 16, and
       ``head_slot`` and ``tail_slot`` (3 bits) cannot index 16 slots. Recount per queue: 11 + 10 + 14 +
       4 + 4 + 5 + 5 + 1 = 54 bits, so 16 sets come to 864 flops, within the stated 900. Bank tags 4 x 3 x
       (3 + 3 + valid) = 84 plus a need order of 8 x 3 = 24 give 108 (110 stated). Queue words 4,096 and
       the total of 6,200 flops check.
     - minor
     - Widen the fields as above, and add the generation bit of V2 (12 flops).
     - plan, section String fetch; bench ``string_fetch``, cases 1 and 2
   * - V11
     - A NULL that owns a few bytes, with a string of the same column after it in the same cycle. One
       string column holds "ab", a NULL owning "xyz", "cd" and "ef", all four in one cycle. The slot rule
       starts a slot at the head byte plus the bytes of the earlier slots of its column. The NULL's slot
       takes no bytes, so "cd" would start at "xy". Only the head's advance mentions a NULL's owned bytes.
     - minor
     - The in-cycle prefix counts each earlier NULL's owned bytes. This falls away with V3's fix, where
       each field carries its start address.
     - bench ``string_fetch``, case 11: 30% NULLs, half of them owning 1 to 3 bytes
   * - V12
     - Dropped or empty batches between string batches. Batch A (strings) is in half 0. Batch D, with
       R = 0 or an OFFSETS fault, takes half 1 and is released at once. Batch B (strings) then goes to
       half 0, after A's strings. The queue rule "moves on to the same string column of the next batch, in
       the other half" sends the fill pointer to half 1.
     - minor
     - The queue moves on to the next batch that has rows, in whichever half it is.
     - bench ``string_fetch``, case 12: a batch of no rows, an OFFSETS fault and a DESCRIPTOR fault between
       string batches in both halves, with ``ERRORS`` and ``BATCHES_DROPPED`` read
   * - V13
     - The plan (String fetch) and the units document (String reads) both refer to a section named Rates of the specified memories, which neither document
       has. The figures are in Sizes and rates.
     - minor
     - The plan now has a section Rates of the specified memories, which both references name.
     - plan, section Rates of the specified memories; nothing to see at the ports
   * - V14
     - Eight 0 to 4-byte strings whose words meet on one bank. In 32-row batches of eight columns of
       4-byte strings, every column takes 16 words, so each starts in bank 0 and all eight queues want the
       same bank together. The first queue of the order takes all four banks. Because ``held`` leaves out
       words in flight, a queue wins twice in a row, so after idle the eighth queue's first word is
       granted in cycle 14. After that the demand is about one word a cycle out of four, and the model
       gave 99.6% at the queues, the same as with the columns spread over the banks (not reproduced).
     - none
     - None needed. The start-up delay only occurs after idle, because in a stream the queues prefetch
       the next batch.
     - bench ``string_fetch``, case 14: eight columns of exactly 4 bytes at 32 rows, then 0 to 4 bytes,
       ``row_tready`` at 1 and 16 on, 4 off
   * - V15
     - The grant by need against starvation. A refused queue waits only behind queues that hold fewer
       bytes. Each of those stops asking once it is full (two grants of four), or ranks behind once its
       words land. If the slot builder waits on a queue, the others fill up, so that queue comes first
       within 2 x 7 = 14 cycles. During a long string its queue takes every bank, but the other queues
       hold what they need until their turn.
     - none
     - None needed.
     - bench ``string_fetch``, case 1 (the mixed shape), whose cycle limit fails a row that stops moving
   * - V16
     - A string that crosses a word, a bank, and word 511 to word 0 of a half. Word 511 is bank 3 and
       slot 7 (15 joined), and word 512 is bank 0, address 0, slot 0. Since 512 is a multiple of 16, the
       slot order runs on without a break. Byte addresses count on to 8,191, and ``fill_word`` (10 bits)
       and ``head_byte`` (13 bits) hold them.
     - none
     - None needed.
     - bench ``string_fetch``, case 16: strings across word 511 to word 0, starting at words 510 and 511
   * - V17
     - Strings of exactly 8, 9, 12, 13, 16 and 17 bytes take 1, 1, 1, 2, 2 and 2 slots. Three words at
       byte offset 7 cover 17 bytes, enough for a 12-byte first slot or a 16-byte chunk at any offset.
       "Four short strings a cycle" holds only for strings of up to 5 bytes at offset 7, because a slot
       must start in the first three words. A single column still meets its rate (2 strings of 12 bytes
       a cycle against 1.4 needed at the egress, recomputed by ``scripts/review_rates.py``).
     - none
     - None needed. The plan's "four short strings" should say "of up to 5 bytes".
     - bench ``string_fetch``, case 17: every length from 0 to 17 at every byte offset in one and in four
       columns, then 4,096-byte strings
   * - V18
     - One string column of 1, 12 or 16 bytes in joined 16-word queues. The model gave 100% at the
       egress bound whether the free is in the same cycle or registered (64 bytes is V1, not
       reproduced).
     - none
     - None needed.
     - bench ``string_fetch``, case 18: one column of exactly 1, 12, 16 and 64 bytes; rates 76, 77, 86 and
       82 printed
   * - V19
     - Four columns at their stress shapes in 16-word joined queues. With 9 to 16 bytes in 32 to 64-row
       batches, and with 17 to 64 bytes in 8 to 16-row batches, the model gave 100%, and also for the
       string-rows shape (four 0 to 8-byte strings, four int32), which is not reproduced. Each column
       needs at most 0.9 words a cycle (recomputed by ``scripts/review_rates.py``: 0.88 for 17 to 64
       bytes, 0.69 for 9 to 16), and a 64-byte string (8 words) fits the queue.
     - none
     - None needed.
     - bench ``string_fetch``, case 19: four columns of 9 to 16 and of 17 to 64 bytes with 10% NULLs,
       ``row_tready`` at 1 and at 90%
   * - V20
     - Sixteen string columns of 0 to 4 bytes, and of 9 to 16 bytes, in 4-word split queues. The model
       gave 99.8% and 100% at the queues (not reproduced), since no pair of columns q and q + 8 falls in one cycle at 16
       columns. The rate is bounded by V8.
     - none
     - None needed.
     - bench ``string_fetch``, case 20: sixteen columns of 0 to 4 and of 9 to 16 bytes with 10% NULLs
   * - V21
     - A core reset in the middle of a string. The minimum ``core_rst_n`` of 4 cycles covers the 3-cycle
       read pipeline, so no landing survives the reset, provided the bank tags' valid bits and the queue
       counts are reset. The queue words need no reset.
     - none
     - None needed. The plan should list the tag valid bits among the reset flops.
     - bench ``string_fetch``, case 21: ``core_rst_n`` low for four cycles halfway through a 4,096-byte
       string, and again among short strings
   * - V22
     - The release against ingest overwriting words that are read but not landed. Fetch releases a half
       in the cycle that the last word's read is granted, and that word lands within three cycles. The
       next batch in the half needs its descriptor (3 cycles) and an offsets beat (1 cycle) before its
       first string bytes are written, which is at least 5 cycles after the release. Its words reach an
       old word only after they have run round the ring. Other queues are then working on the other
       half's banks, so that last read is never refused.
     - none
     - None needed, if "requested" in the release rule means granted. The plan should say so.
     - bench ``string_fetch``, case 22: full 512-word batches back to back, one 4,096-byte column, then
       eight 512-byte columns
   * - V23
     - The end of a batch into a result set with fewer string columns, or none, in the same queue mode
       (eight string columns, then six, then only int32 columns). The higher queues drain their tails and
       then stay idle. This holds once V3's fix is in.
     - none
     - None needed beyond V3.
     - bench ``string_fetch``, case 23: 8, then 6 string columns, then four int32 columns, with commits in
       a chain

Second pass
~~~~~~~~~~~

The parts of the string fetch that the first pass changed or added (the stream queue for strings of more
than 40 bytes, the generation and drop rule, the head load at a batch's first string, the split pairing, the
mode change between result sets, the packed end offsets, the release of a half and the register table)
were reviewed again against the requirements and the plan alone. Short calculations of the same kind, not
kept, gave the rates in the table, which are estimates. Those that ``scripts/review_rates.py`` recomputes
say so, and the others are marked not reproduced. W1 to W5 are serious faults, W6 and W8 cases that
the plan left undecided, W7 is moderate, W9 and W10 are minor, and W11 to W21 are cases that hold. The
fixes are in the plan and the units document: the column queues step over the words of long strings, the
stream queue loads its head at every long string and has a second window, the generation has two bits, a
queue moves on when its fill pointer passes the column's end by a request or a drop, the queue modes are
defined with a drain only when they change, the string space keeps the ring placement so that the release
does not wait for the queues, packed end offsets leave the interface's capacity rule as it is, and the cell
estimate is about 56,000.

Each row's case runs as case 24 onward of the ``string_fetch`` run, and all of them pass on the present
RTL. Four cases differ from their rows where the specification does not allow the stimulus as written, as
``runs/string_fetch_cases.rst`` records.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - A column queue reads the words of every long string that it passes. The column queue passes a long
       string's bytes as it passes a NULL's, and a NULL's bytes go through the queue, so a queue that is
       ahead of a long string has read its words before the slot builder passes it, and the stream queue
       reads them again. Rows of four strings of 17 to 64 bytes in batches of 8 to 16 rows: the column
       queues read 20.4 words a row and the stream queue 14.8 more, 35.2 words or 8.80 cycles a row on the
       four banks, against 5.10 for the words that are used and 5.78 at the egress (recomputed by
       ``scripts/review_rates.py``, as is the 27% below). A 16-word joined queue
       is ahead of every long string of up to 64 bytes once it has filled, and it drops only after falling
       behind, which happens only when the banks already bind. The used words leave 12% over the egress,
       so the shape falls below 95 once more than 27% of the long-string words are read twice. With eight
       string columns, column 0 of 64 bytes and the rest of 0 to 4 bytes (V1's first case), queue 0 reads
       the next 64-byte string while it waits, 8 words a row on top of 9.9 used, 4.47 cycles a row against
       3.63 at the egress, so at most 81%. These four are not reproduced: a count at the rate model's seeds
       with no NULLs in column 0 gives 9.8 words, 4.45 and 3.61 cycles and 81%.
     - serious
     - A column queue does not read the whole words of a long string. Field fetch marks each long string
       when its end offset is read, and the fill pointer steps from the word of its first byte to the word
       of its last byte, with the tail skipping to the slot of that word's bank as at a batch move. A queue
       does not fill past the last string whose end offset has been read. The rate model counts the
       stream queue's second read of the words that a long string shares with its neighbours.
     - bench ``string_fetch``, case 24 (rates 68 and 65 printed): four string columns of 17 to 64
       bytes (no NULLs) in batches of 8 to 16 rows, then eight string columns with column 0 of exactly 64
       bytes and the rest of 0 to 4 bytes (10% NULL) in 16 to 32-row batches, ``row_tready`` at 1, with
       packets checked and rates printed
   * - W2
     - The stream queue's head is loaded only at a batch's first string, so the assertion fails at the
       second long string of a batch. One row with two string columns of 50 bytes: column 0 holds bytes 0
       to 49 and column 1 starts on the next word, at byte 56. After the first string the stream head is
       at byte 50, while the second field carries start byte 56, so the assertion fires, and without it
       the first slot takes bytes 50 to 61. One column with rows of 50 bytes, ``ab`` and 50 bytes fails the
       same way (head at 50, start at 52), and there the second string is read again from word 6 into
       the next slot of bank 2, three slots on.
     - serious
     - The stream queue loads its head byte from every long string's start and keeps, for each of the up
       to four strings handed to it, the slot of its first word, so that the head slot moves there past
       the skipped slots. The start-byte assertion then applies to the column queues, and the stream queue
       asserts each string's first slot against the recorded one.
     - bench ``string_fetch``, case 25: one row of two 50-byte string columns, one column of 50
       bytes, ``ab`` and 50 bytes, and a batch of eight columns where columns 0, 3 and 7 carry 41 to
       64-byte strings in every second row
   * - W3
     - A one-bit generation cannot tell a read from two drops back. One string column and three int32
       columns, so with four lanes a row of a NULL takes one cycle. Rows 0 to 3 hold 32-byte strings, rows
       4 and 5 are NULLs that own 200 bytes each, and row 6 is ``hello``. The queue is refilling as rows 0 to
       3 go, so words of generation 0 are granted in the cycles before row 4. Row 4 moves the head past
       ``fill_word`` (drop, generation 1) and row 5 in the next cycle moves it past again (drop, generation
       0). The generation-0 words granted before the first drop land one to three cycles later with the
       current generation and are taken as held, so the slot builder can see row 6's words as landed and
       send bytes that row 4's NULL owns.
     - serious
     - A two-bit generation on each queue and each bank tag (17 and 12 flops more). A queue drops at most
       once a cycle and a read lands three cycles after its grant, so a read sees at most three flips and
       never its own value again.
     - bench ``string_fetch``, case 26: the batch on the left, then the same with NULLs owning
       100 to 300 bytes in two and three consecutive rows, ``row_tready`` at 1 and at 16 on, 4 off, with
       row 6 checked byte by byte
   * - W4
     - A long string never shares a cycle with the next one. Each long string is read from its own first
       word after up to three skipped slots, and a slot must start in word 0, 1 or 2 of the five-word
       window, so the window holds at most two slots of one string and the next string starts a cycle
       later. A string then takes ceil(slots / 2) cycles. Rows of one string column alone, back to back:
       41 bytes take 2 cycles against 1.63 at the egress (81%), 61 bytes 3 against 2.25 (75%), 64 bytes 3
       against 2.34 (78%) and 93 bytes 4 against 3.25 (81%), as ``scripts/review_rates.py`` recomputes.
       The first review gave 100% for one column of
       64 bytes with 24-word column queues (V1), and the stream-queue form loses it. Two long strings of
       different columns in one row lose a cycle at each boundary in the same way.
     - serious
     - When the next long string starts in the last word read or the one after it (consecutive rows of
       one column), read on without a second read or skipped slots, and let its first slots be built in
       the same cycle when their bytes lie in the window. For strings that do not follow on, either give
       the stream queue a second window at the next string's first word (5 words from 24 slots, about
       3,700 cells by the plan's rule) or state one long string a cycle as a bound in the interface
       (Throughput). The plan reads on for strings that follow on and takes the second window.
     - bench ``string_fetch``, case 27 (rates 85, 92, 79, 82, 82 and 80 printed): rows of one
       string column only, strings of exactly 41, 48, 61, 64 and 93 bytes, as many rows as 4,096 bytes
       allow, then rows of two 64-byte string columns, with rates printed
   * - W5
     - A drop past the column's last word never moves the queue on. The units document moves a queue on
       when the column's last word "has been requested". The first review's fix also counted a skip (V2),
       but that part did not reach the rule. One batch, R = 1, one 4,096-byte string. The joined queue has
       requested words 0 to 15, the long string moves its head to word 512, past ``fill_word`` 16, and it
       drops and requests from word 512, beyond ``fill_end`` (511), so nothing. Word 511 is never
       requested, the queue never moves on, the half is never released, and ingest stops once both halves
       are taken. A column that ends on a word boundary with a long string or a NULL reaching past the
       queue's requests does the same (one column of ``ab`` and a 198-byte string, 25 words).
     - serious
     - State the rule: a column counts as requested once ``fill_word`` has passed ``fill_end``, by request
       or by a drop, and a drop beyond ``fill_end`` requests nothing and moves the queue on.
     - bench ``string_fetch``, case 28: R = 1 with one 4,096-byte string, four batches in a row,
       then one column of ``ab`` and a 198-byte string, and of ``ab`` and a NULL owning 198 bytes, each
       followed by batches of short strings in both halves
   * - W6
     - The plan does not say what a mode is. If it means joined, plain or split, the pairing within split
       mode still changes with S. With four lanes, nine string columns put column 8 on queue 3 and leave
       queue 2 whole for column 2, while ten put column 8 on queue 2. Result set 1 has nine columns with
       40-byte strings in column 2, so queue 2's eight words hold its tail, and result set 2 has ten
       columns, committed during the last batch. Column 8's words then land in the upper half of queue 2
       over column 2's tail. Separately, a result set with no strings (int32 columns only, or only batches
       of no rows) has no last string for the slot builder to pass, so the rule never lets the next mode
       start.
     - undecided in the plan
     - Wait for the drain at every result-set boundary where the queue of any string column changes:
       into or out of the joined queues (S of four or fewer), and any change of S above eight. When the
       result set before has no string, the new arrangement takes effect at once.
     - bench ``string_fetch``, case 29: result sets of 9 string columns (column 2 of 40 bytes)
       then 10, 10 then 12, 16 then 9, each committed during the last batch of the one before, then int32
       columns only, then 9 string columns
   * - W7
     - The release follows the egress and not fetch's reads. A queue is granted a batch's last words only
       when it has room, so in the batch's last rows the grants wait for the lanes. The stream queue's 24
       words are about 1.6 rows of the long-strings shape, so the half is released about 9 cycles before
       the egress ends the batch (1.6 rows and 9.4 cycles recomputed by ``scripts/review_rates.py``), and not three cycles after fetch's last read as the plan's rate model
       (Rates of the specified memories) has it. In our batch recurrence with the table's per-row figures
       (ingest window 5.482, fetch 5.129, egress 5.796 cycles a row, 8 to 16 rows), a release after
       fetch's reads allows 94.7 and a release 9.4 cycles before the batch's last egress cycle allows 93.1
       with 2 cycles from hand-over to egress, or 91.0 with 8. The other four shapes lose at most 1.1
       points. The recurrence does not reproduce the plan's 96.9, so only the difference is offered. The
       recurrence was not kept, and 94.7, 93.1, 91.0 and 1.1 are not reproduced.
     - moderate
     - Model the release at the last grant, as the queue depths tie it to the egress, and restate the
       long-strings bound in the interface (Throughput) from that model. The plan instead keeps the ring
       placement of the string space, so that a half is released after fetch's reads and only string-byte
       beats that would overwrite unread words wait. The rate model does not count those waits, and the
       plan says so.
     - bench ``string_fetch``, case 30 (rates 59 to 82 printed): four string columns of 17 to 64
       bytes in batches of 8 to 16 rows at seeds 1 to 8, and in batches alternating 8 and 16 rows, with
       rates printed
   * - W8
     - The packed end offsets are not carried into the interface. Staging capacity still takes ceil(R / 4)
       words for each string column, so R = 85 with three string columns needs 66 words and is a CAPACITY
       fault, although the packed layout needs ceil(255 / 4) = 64. Rate says an offsets beat completes one
       to five words, but a beat that ends a column whose last word is shared completes none (R = 1: one
       end offset). The plan does not say how ingest writes a shared word: held in a 48-bit register until
       the next string column's first offsets, across the fixed-width columns between, or written twice
       with the write mask, which costs a write at ingest beyond ceil(S x R / 4).
     - undecided in the plan
     - Keep the CAPACITY rule as the interface gives it, so that the ports do not change, and say so.
       Ingest holds the shared word in a register and writes it with the next string column's first
       offsets, or at the batch's last string column. Rate says zero to five words (zero to four at five
       end offsets a word, X1).
     - bench ``string_fetch``, case 31: three string columns at R = 84 (accepted) and R = 85
       (CAPACITY, rows dropped, ``ERRORS`` read), eight string columns at R = 17 and R = 1, and int32,
       string, int64, string, timestamp, string at R = 17
   * - W9
     - Registers and size leaves parts out. Field fetch's kept last end-offset words are 48 bits for each
       string column, up to 16 (768 flops). Ingest's shared offset word is 48. The stream queue's record of
       up to four handed strings (start byte 14, last word 10, first slot 5, half 1) is about 120, and its
       slot pointers need 5 bits, not 4 (2). The bank tags need a valid bit (12), and the need order ranks
       up to 17 requesters in split mode (about 85, not 32). That is about 1,000 flops more, 8,800, and
       2,000 cells. With the first review's mux costs (V9: 8:1 in four cells, 16:1 in nine, 24:1 in
       eleven) the head windows come to 20,200 cells and not 17,800, so the scheme is about 52,000 cells.
     - minor
     - Add the rows and use one mux costing throughout. W3 and W4 add to it.
     - bench ``string_fetch``, case 32: sixteen string columns at R = 16, columns 0 to 7 of 0 to
       4 bytes and 8 to 15 of 17 to 64 bytes (10% NULL), which uses every queue, split half and kept offset
       word counted
   * - W10
     - The first review's V6 says that four lanes put column 8 with column 4 for nine string columns, but
       the rule k + max(0, 8 + LANES - S) gives column 3. Both are far enough apart (5 and 4 fields), so
       the row is only inconsistent. A split half has four words, so it cannot show the five-word window
       that the units document gives every queue. A 40-byte string at offset 7 spans six words and still
       goes out one slot at a time, each within three words.
     - minor
     - Correct V6 to column 3, and say that a split half shows four words.
     - bench ``string_fetch``, case 33: nine string columns at four lanes, every column of
       exactly 40 bytes starting at each byte offset, then 0 to 4 bytes
   * - W11
     - A 41-byte string. It takes three slots (12, 16 and 13 bytes), two in the first cycle and one in
       the next. The stream queue reads six words from the first. The column queue passes 41 bytes as a
       NULL's. In an eight-word queue (five to eight string columns) with the string at byte 3, the head
       moves to word 5, short of ``fill_word`` 8, so it does not drop. The string never reaches its column queue's slots.
     - none
     - None needed.
     - bench ``string_fetch``, case 34: eight string columns of 0 to 4 bytes whose column 0 holds
       ``abc``, a 41-byte string and ``de``, repeated with the 41-byte string at each byte offset, then one
       column of exactly 40 and 41-byte strings alternating
   * - W12
     - A 4,096-byte string, and the stream queue's depth. With the free of a word passed in cycle u seen by
       the request in cycle u + 1, the cycle model sends 32 bytes a cycle at 21 words and at 24, for every
       start offset, which agrees with the plan's 16 in flight and in use plus five. With one more register
       on the free, 24 words give 29.3 bytes a cycle and 25 are needed (the cycle model was not kept, and
       these figures are not reproduced). The three spare slots take the skip of up to three slots at each
       new long string.
     - none
     - None needed once W5 is fixed. The plan should state that a word passed in one cycle is free for
       the next cycle's request.
     - bench ``string_fetch``, case 35 (rates 44 and 42 printed): R = 1 with one 4,096-byte
       string at every start offset from 0 to 7 (following batches of 1 to 7 bytes), ``row_tready`` at 1
       and at 16 on, 4 off
   * - W13
     - A long string whose column queue has moved on to the next batch. The column head is still in batch
       A and ``fill_word`` is in batch B, so the rule keeps the queue's words. Every word of A that the
       queue needs was granted before it moved on, and the stream queue reads the long string from A's
       half by its own record.
     - none
     - None needed.
     - bench ``string_fetch``, case 36: two-row batches whose last row is a 41 to 64-byte string,
       alternating with batches of short strings, ``row_tready`` low one cycle in four
   * - W14
     - A long string across word 511 to word 0. A 50-byte string from byte 4,090 lies in words 511 and 512
       to 517 (words 0 to 5 of the banks). Its first read of four words takes 511, 512, 513 and 514, which are in banks 3, 0, 1 and 2
       at addresses 127, 0, 0 and 0, each read at its own address. ``fill_word`` and ``head_byte`` count on
       past 511 and 4,095.
     - none
     - None needed.
     - bench ``string_fetch``, case 37: a batch whose string column starts at word 510 after
       4,080 bytes of the batch before it in the same half, with a 10-byte string and then a 50-byte string
       at byte 4,090, and again with 8 and 15 bytes before it
   * - W15
     - Slot mapping 4k + b with 24 slots. The tail moves one slot a word and 24 is a multiple of four, so
       the slot's bank follows the word's bank across the buffer's wrap (slot 23 to 0) and across word 511
       to 512. At a new long string the tail skips to the next slot of the first word's bank, at most
       three slots.
     - none
     - None needed.
     - bench ``string_fetch``, case 38: long strings of 41 to 64 bytes starting in each of the
       four banks in turn, one a row in four columns
   * - W16
     - A NULL that owns more than 40 bytes. A column of ``ab``, a NULL owning 100 bytes and a 20-byte
       string in an eight-word queue: the head passes ``fill_word`` 8, the queue drops once and requests from word 12, and the
       words of the old generation are discarded as they land. A smaller NULL whose owned words are still
       in flight below ``fill_word`` makes no drop, and those words land behind the head, which ``held``
       does not count by its definition.
     - none
     - None needed, with W3's fix.
     - bench ``string_fetch``, case 39: NULLs owning 41, 64, 100 and 200 bytes among short
       strings, in one column and among eight columns, ``row_tready`` at 1 and at 75%
   * - W17
     - Split pairing for S = 9 to 16 at three, four and five lanes. Column 8 + k goes to queue k + m with
       m = max(0, 8 + LANES - S), so the pair is 8 - m string columns apart within the row and S - 8 + m
       around it, and fields of other types only add to this. Three lanes: m = 2, 1, 0 for S = 9, 10, 11
       and up (6 and 3 apart at S = 9). Four lanes: m = 3, 2, 1, 0 for S = 9 to 12 and up (5 and 4 at S =
       9). Five lanes: m = 4 at S = 9 gives 4 and 5, under five, which the plan covers with a window for
       each half, and m = 3, 2, 1, 0 for S = 10 to 13 and up give at least 5 both ways. Every k reaches a
       queue of at most 7.
     - none
     - None needed.
     - bench ``string_fetch``, case 40: 9 to 16 string columns of 0 to 4 bytes with int32 columns
       between them, at the configured lane count
   * - W18
     - The head of a column queue, loaded from a batch's first string and checked against every other
       start. A column with a long string passes its bytes as a NULL's, so the next string of the column
       starts where the head stands. A batch whose first string of the column is a NULL or a long string
       still loads the head from that field.
     - none
     - None needed for the column queues. The stream queue is W2.
     - bench ``string_fetch``, case 41: batches whose first row of a column is a NULL owning
       bytes, a long string, or empty, with short strings after
   * - W19
     - The release against ingest's first write. A granted word is read in its grant cycle. After a
       release in cycle t, the new batch's descriptor takes three cycles and its first beat one, and that
       beat is written from the next cycle, at t + 5 at the earliest. Fetch's reads of fixed-width words,
       validity and end offsets end with the last field, before the release.
     - none
     - None needed.
     - bench ``string_fetch``, case 42: batches of 512 string words back to back, one 4,096-byte
       column and then eight 512-byte columns, with validity bitmaps on every column
   * - W20
     - Packed end offsets. R = 17 with eight string columns: column q covers end offsets 17q to 17q + 16,
       and the columns span words 0 to 4, 4 to 8, 8 to 12, 12 to 16, 17 to 21, 21 to 25, 25 to 29 and 29
       to 33, which is 40 word
       reads if each column reads its own and 34 = ceil(136 / 4) with the last word of each column kept
       from its read as the next column's first. R = 1 with eight columns needs words 0 and 1. With
       fixed-width columns between string columns, q counts string columns only. At five end offsets a
       word (X1) the batch takes ceil(136 / 5) = 28 words.
     - none
     - None needed, with W8 and W9.
     - bench ``string_fetch``, case 43: eight string columns at R = 17, R = 1 and R = 32, and
       int32, string, int64, string, timestamp, string at R = 17 and R = 5
   * - W21
     - A drop never crosses into the next batch. A queue that has requested its column's last word in
       batch A and moved on keeps its words when the head passes a large NULL at A's end, and every word
       of A that is still needed was granted before the move.
     - none
     - None needed.
     - bench ``string_fetch``, case 44: batches whose last row is a NULL owning 64 to 300 bytes,
       followed by short strings in the other half and in the same half after an empty batch

Review of the row-shape work
----------------------------

The rate model, the plan's section Rates of the specified memories and the figures that the documents quote
from it and from the string fetch review were read again against the locked goals of the row shapes, and the
cells that the layout of release 1.0 adds (plan, section Area budget) against the flow that inserted them.
X1 and X2 are serious, X3, X5 and X6 moderate and X4 minor. Each row gives the failing case, the fix and the
run that covers it. The offset format of X1 is in the RTL since commit e21efd8, and the bench's
short-strings run sees it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - X1
     - The plan gave 87.0 as the bound of the specified memories for rows of eight short strings, and 95%
       of it, 83, as their requirement. The bound followed from holding each end offset in 16 bits, four
       to a word. Only the low 12 bits of an end offset address a half's 4 KB string space, and held as 12
       bits, five share a 64-bit word. The offset memory then takes 1.6 cycles a row against the lanes'
       2.00, and most of each hand-over is absorbed. The rate model with the packed words counted five to
       a word in place of four, run as ``--packed-offsets --shape "short strings" --batches 4000``, gives
       96.0 in steady state, against 87.0 with four to a word in the same run. The requirement for this shape is
       therefore 95, as the locked goal gives it.
     - serious
     - End offsets are held as their low 12 bits, five to a word, packed across string columns (string
       column q of R rows takes entries q x R to q x R + R - 1, entry i of a word in bits 12i+11:12i,
       bits 63:60 zero). Ingest flags a batch's one string of exactly 4,096 bytes in the batch record,
       with its string column and row, and fetch gives it the length 4,096. The rate model takes this
       format by default and keeps the earlier ones as options. The plan and the interface drop the 83.
       Every shape's bound is now at or above 95, short strings at 96.0 with the lanes binding.
     - ``scripts/rate_bounds.py --packed-offsets --sensitivity`` at commit 1437cf2, whose checks of the
       word count, of each column's entries and of the words an offsets beat completes were each seen to
       fail on a scratch copy; the bench's short-strings goal, which release 1.0 fails (76 at seed 1)
   * - X2
     - Synthesis and the layout's repair barred the stock list of cells (``*x1p*``, ``*xp*``, ``SDF*`` and
       ``ICG*``). The fractional-drive pattern also barred the kit's delay cells ``HB1xp67`` to
       ``HB4xp67``, which the kit update does not ban, so hold repair had ordinary buffers alone. All
       13,901 hold buffers of release 1.0's routed layout (1,094.1 um2) are ordinary buffers.
     - serious
     - The library plan gives every barred family with its reason (plan, section Library plan). The RVT
       and LVT delay cells are kept for hold repair alone, and synthesis, setup repair and the clock tree
       never take them.
     - run record Gate-ordered scan chains, shared ties and delay cells for hold: on release 1.0's netlist
       with the chains in gate order, the hold buffers at the tree stage fall from 3,900 ordinary buffers
       (313.6 um2, run D) to 2,475 delay cells (174.0 um2, run C). Run F, on the netlist of 104,648 cells
       that came before the string fetch, routes clean with 3,618 hold buffers (238.7 um2). The figures on
       this release's netlist: the first full pass routes with 4,791 hold buffers (312.4 um2) and the
       layout at high effort with 5,640 (370.7 um2), every one a delay cell (``HB1xp67`` to ``HB4xp67``,
       counted in each final netlist), against release 1.0's 13,901 ordinary buffers (run record First
       full pass of the second RTL freeze; ``doc/area_layout.rst``).
   * - X3
     - The scan chains were stitched by place alone, so 15,206 of the 25,422 links of release 1.0 crossed
       clock branches. A scan link has no logic, so the skew between two gated branches shows whole in the
       shift mode at FF, and 9,498 of the 13,901 hold buffers padded scan links between flops on different
       gated clocks.
     - moderate
     - The chains are ordered by clock gate. The flops of each gate form a group, the ungated flops are
       grouped by 20 um tiles, and each chain walks from flop to nearest flop within a group (plan,
       section DFT).
     - run record Gate-ordered scan chains, shared ties and delay cells for hold: 320 links across clock
       branches in place of 15,206, and hold buffers on scan links at the tree stage 165 in run F against
       6,394 in run A, and 504 in run F's routed layout against 9,498. Scan shift passes on that layout.
       The scan wires grow from 39 to 59 mm.
   * - X4
     - The placement repair gives every constant pin a tie of its own, so 1,215 tie cells held the write
       masks of the 19 staging SRAMs, one tie for each mask pin (plan, section Area budget).
     - minor
     - After the placement repair up to 32 pins of one macro share a tie again, and the shared nets are kept
       whole, because every later repair would part them (plan, section Library plan).
     - run record Gate-ordered scan chains, shared ties and delay cells for hold: 101 ties in the layout in
       place of 1,279, 38 of them on the 1,216 mask pins. The sign-off's structure, electrical and slack
       checks pass on run F's final layout with the shared ties.
   * - X5
     - The rate model gives rows of four strings of 17 to 64 bytes a bound of 96.9, 1.9 points over 95, and
       it frees a whole half three cycles after fetch's last read. The string fetch must therefore release
       a half as the model assumes. The first RTL of the string fetch released the half from fetch, but
       ingest held the next batch's string bytes until every word of the batch before in that half had been
       granted, and long strings read 88 at seed 1 (79 to 93 at seeds 1 to 8).
     - moderate
     - As built, fetch releases the half after its last field, once the string queues have taken the
       batch's record. The string ring holds only the tail of a batch that comes within 16 words of the
       earlier batch's strings in the half, until those have all been granted (units document, section
       Halves and the string ring).
     - the locked testbench's ``long_strings`` run and ``make workload-seeds`` at commit ef58162: 95 at
       seed 1 and 94 to 95 at seeds 1 to 8, against 62 and 59 to 82 on release 1.0 (run record String
       fetch in the RTL). Seeds 4, 5, 7 and 8 read 94, still under 95, so the seeds check fails. The
       ``string_ring`` run's exact fit cases pass with the new rule.
   * - X6
     - The section String fetch of the next release quotes rates from small models and calculations that
       were not kept: V1's queue-depth cases, V6's 75, 83 and 91%, V7's 86, 96 and 71%, V8's 94, 89 and
       94%, V14, V18 to V20, W1, W4, W7's 94.7, 93.1, 91.0 and 1.1 points, and W12's 29.3 bytes a cycle.
       The plan repeats W7 (about 91 to 93 for long strings) and the units document repeats its nine
       cycles. None names a run, so none can be checked.
     - moderate
     - ``scripts/review_rates.py`` recomputes the figures that follow from closed forms and word counts
       and exits 1 when one differs from the quoted figure: W4's four percentages, V8's 4,096-byte string
       (132 and 128.3 cycles, 97%), V17's 1.4 rows a cycle, V19's 0.9 words a cycle, W1's long-string
       counts (20.4, 14.8 and 35.2 words, 8.80, 5.10 and 5.78 cycles, 27%) and W7's 1.6 rows and 9.4
       cycles. Every other figure is marked not reproduced where it is quoted, and V7 and V8 also give the
       rate model's figure for their cases. W1's second case counts 9.8 words, 4.45 and 3.61 cycles and
       81%, and is marked not reproduced.
     - ``python3 scripts/review_rates.py`` at commit 15714d0, exit 0; with one quoted figure changed in a
       scratch copy it exited 1
