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
     - A buffer is freed as soon as the read of its last word is issued, and the first word of the packet
       after next goes to its header register early, so no cycle is lost between frames when the next
       packet has closed (see S4).
     - bench small-packet run: 0.99 beats a cycle at 256-byte packets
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
     - As R15. The byte rate at 256-byte packets stays below 32 a cycle only by the partial last beat of
       each packet, because packets hold whole rows.
     - bench small-packet run, which reports the egress rate (0.99 beats a cycle)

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
fail it. These changes were not kept, except those of U10 and U11, which stand as patches that
``make grant-order-case`` applies to a copy of the RTL.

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
     - bench ``string_ring``, short strings across the wrap; string-rates probes; ``make grant-order-case``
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
     - bench ``string_release``; ``make grant-order-case``
