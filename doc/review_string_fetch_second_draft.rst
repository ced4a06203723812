Second review of the string fetch for the next release
======================================================

This review covers the parts of the next release's string fetch that changed after the first review
(design review, section String fetch of the next release): the stream queue for strings of more than 40
bytes, the generation bit and the drop rule, the head loaded at each batch's first string, the split
pairing of string columns, the mode change at a result-set boundary, the packed end offsets, the release of
a half at the last grant, and the register and cell table. We read the requirements and the plan only: the
units document (sections Staging memory map, Streams and String reads for the next release), the plan
(sections Rates of the specified memories and String fetch for the next release, with Registers and size),
the interface (sections Ingress framing, Staging capacity, Errors, Rate, Throughput and Resets) and the
first review's rows V1 to V23, which are not repeated here. The RTL, the testbench and the reference model
were not read, and nothing was simulated on the design.

Each case was worked by hand through the rules as written. The figures come from short calculations of our
own, not kept: a cycle model of the stream queue alone on the banks, word counts over 20,000 random batches
of a shape, and a batch recurrence that uses the per-row figures of the plan's rate table. They are
estimates. W1 to W5 are serious faults, W6 and W8 are cases that the plan leaves undecided, W7 is moderate,
W9 and W10 are minor, and W11 to W21 are cases that hold.

Every row names a new directed case of the testbench's ``string_fetch`` run. Each one drives the ports
only and checks every packet against the reference model, so it must pass on the present RTL as well. Rates
are printed and not judged.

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
       four banks, against 5.10 for the words that are used and 5.78 at the egress. A 16-word joined queue
       is ahead of every long string of up to 64 bytes once it has filled, and it drops only after falling
       behind, which happens only when the banks already bind. The used words leave 12% over the egress,
       so the shape falls below 95 once more than 27% of the long-string words are read twice. With eight
       string columns, column 0 of 64 bytes and the rest of 0 to 4 bytes (V1's first case), queue 0 reads
       the next 64-byte string while it waits, 8 words a row on top of 9.9 used, 4.47 cycles a row against
       3.63 at the egress, so at most 81%.
     - serious
     - A column queue does not read the whole words of a long string. Field fetch marks each long string
       when its end offset is read, and the fill pointer steps from the word of its first byte to the word
       of its last byte, with the tail skipping to the slot of that word's bank as at a batch move. A queue
       does not fill past the last string whose end offset has been read. The rate model counts the
       stream queue's second read of the words that a long string shares with its neighbours.
     - new case: four string columns of 17 to 64 bytes (no NULLs) in batches of 8 to 16 rows, then eight
       string columns with column 0 of exactly 64 bytes and the rest of 0 to 4 bytes (10% NULL) in 16 to
       32-row batches, ``row_tready`` at 1, with packets checked and rates printed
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
     - new case: one row of two 50-byte string columns, one column of 50 bytes, ``ab`` and 50 bytes, and a batch
       of eight columns where columns 0, 3 and 7 carry 41 to 64-byte strings in every second row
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
     - new case: the batch on the left, then the same with NULLs owning 100 to 300 bytes in two and three
       consecutive rows, ``row_tready`` at 1 and at 16 on, 4 off, with row 6 checked byte by byte
   * - W4
     - A long string never shares a cycle with the next one. Each long string is read from its own first
       word after up to three skipped slots, and a slot must start in word 0, 1 or 2 of the five-word
       window, so the window holds at most two slots of one string and the next string starts a cycle
       later. A string then takes ceil(slots / 2) cycles. Rows of one string column alone, back to back:
       41 bytes take 2 cycles against 1.63 at the egress (81%), 61 bytes 3 against 2.25 (75%), 64 bytes 3
       against 2.34 (78%) and 93 bytes 4 against 3.25 (81%). The first review gave 100% for one column of
       64 bytes with 24-word column queues (V1), and the stream-queue form loses it. Two long strings of
       different columns in one row lose a cycle at each boundary in the same way.
     - serious
     - When the next long string starts in the last word read or the one after it (consecutive rows of
       one column), read on without a second read or skipped slots, and let its first slots be built in
       the same cycle when their bytes lie in the window. For strings that do not follow on, either give
       the stream queue a second window at the next string's first word (5 words from 24 slots, about
       3,700 cells by the plan's rule) or state one long string a cycle as a bound in the interface
       (Throughput).
     - new case: rows of one string column only, strings of exactly 41, 48, 61, 64 and 93 bytes, as many
       rows as 4,096 bytes allow, then rows of two 64-byte string columns, with rates printed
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
     - new case: R = 1 with one 4,096-byte string, four batches in a row, then one column of ``ab`` and a
       198-byte string, and of ``ab`` and a NULL owning 198 bytes, each followed by batches of short
       strings in both halves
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
     - new case: result sets of 9 string columns (column 2 of 40 bytes) then 10, 10 then 12, 16 then 9,
       each committed during the last batch of the one before, then int32 columns only, then 9 string
       columns
   * - W7
     - The release follows the egress and not fetch's reads. A queue is granted a batch's last words only
       when it has room, so in the batch's last rows the grants wait for the lanes. The stream queue's 24
       words are about 1.6 rows of the long-strings shape, so the half is released about 9 cycles before
       the egress ends the batch, and not three cycles after fetch's last read as the plan's rate model
       (Rates of the specified memories) has it. In our batch recurrence with the table's per-row figures
       (ingest window 5.482, fetch 5.129, egress 5.796 cycles a row, 8 to 16 rows), a release after
       fetch's reads allows 94.7 and a release 9.4 cycles before the batch's last egress cycle allows 93.1
       with 2 cycles from hand-over to egress, or 91.0 with 8. The other four shapes lose at most 1.1
       points. The recurrence does not reproduce the plan's 96.9, so only the difference is offered.
     - moderate
     - Model the release at the last grant, as the queue depths tie it to the egress, and restate the
       long-strings bound in the interface (Throughput) from that model.
     - new case: four string columns of 17 to 64 bytes in batches of 8 to 16 rows at seeds 1 to 8, and in
       batches alternating 8 and 16 rows, with rates printed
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
       offsets, or at the batch's last string column. Rate says zero to five words.
     - new case: three string columns at R = 84 (accepted) and R = 85 (CAPACITY, rows dropped,
       ``ERRORS`` read), eight string columns at R = 17 and R = 1, and int32, string, int64, string,
       timestamp, string at R = 17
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
     - new case: sixteen string columns at R = 16, columns 0 to 7 of 0 to 4 bytes and 8 to 15 of 17 to 64
       bytes (10% NULL), which uses every queue, split half and kept offset word counted
   * - W10
     - The first review's V6 says that four lanes put column 8 with column 4 for nine string columns, but
       the rule k + max(0, 8 + LANES - S) gives column 3. Both are far enough apart (5 and 4 fields), so
       the row is only inconsistent. A split half has four words, so it cannot show the five-word window
       that the units document gives every queue. A 40-byte string at offset 7 spans six words and still
       goes out one slot at a time, each within three words.
     - minor
     - Correct V6 to column 3, and say that a split half shows four words.
     - new case: nine string columns at four lanes, every column of exactly 40 bytes starting at each
       byte offset, then 0 to 4 bytes
   * - W11
     - A 41-byte string. It takes three slots (12, 16 and 13 bytes), two in the first cycle and one in
       the next. The stream queue reads six words from the first. The column queue passes 41 bytes as a
       NULL's. In an eight-word queue (five to eight string columns) with the string at byte 3, the head
       moves to word 5, short of ``fill_word`` 8, so it does not drop. The string never reaches its column queue's slots.
     - none
     - None needed.
     - new case: eight string columns of 0 to 4 bytes whose column 0 holds ``abc``, a 41-byte string and
       ``de``, repeated with the 41-byte string at each byte offset, then one column of exactly 40 and 41-byte
       strings alternating
   * - W12
     - A 4,096-byte string, and the stream queue's depth. With the free of a word passed in cycle u seen by
       the request in cycle u + 1, the cycle model sends 32 bytes a cycle at 21 words and at 24, for every
       start offset, which agrees with the plan's 16 in flight and in use plus five. With one more register
       on the free, 24 words give 29.3 bytes a cycle and 25 are needed. The three spare slots take the skip
       of up to three slots at each new long string.
     - none
     - None needed once W5 is fixed. The plan should state that a word passed in one cycle is free for
       the next cycle's request.
     - new case: R = 1 with one 4,096-byte string at every start offset from 0 to 7 (following batches
       of 1 to 7 bytes), ``row_tready`` at 1 and at 16 on, 4 off
   * - W13
     - A long string whose column queue has moved on to the next batch. The column head is still in batch
       A and ``fill_word`` is in batch B, so the rule keeps the queue's words. Every word of A that the
       queue needs was granted before it moved on, and the stream queue reads the long string from A's
       half by its own record.
     - none
     - None needed.
     - new case: two-row batches whose last row is a 41 to 64-byte string, alternating with batches of
       short strings, ``row_tready`` low one cycle in four
   * - W14
     - A long string across word 511 to word 0. A 50-byte string from byte 4,090 lies in words 511 and 512
       to 517 (words 0 to 5 of the banks). Its first read of four words takes 511, 512, 513 and 514, which are in banks 3, 0, 1 and 2
       at addresses 127, 0, 0 and 0, each read at its own address. ``fill_word`` and ``head_byte`` count on
       past 511 and 4,095.
     - none
     - None needed.
     - new case: a batch whose string column starts at word 510 after 4,080 bytes of the batch before it
       in the same half, with a 10-byte string and then a 50-byte string at byte 4,090, and again with 8
       and 15 bytes before it
   * - W15
     - Slot mapping 4k + b with 24 slots. The tail moves one slot a word and 24 is a multiple of four, so
       the slot's bank follows the word's bank across the buffer's wrap (slot 23 to 0) and across word 511
       to 512. At a new long string the tail skips to the next slot of the first word's bank, at most
       three slots.
     - none
     - None needed.
     - new case: long strings of 41 to 64 bytes starting in each of the four banks in turn, one a row in
       four columns
   * - W16
     - A NULL that owns more than 40 bytes. A column of ``ab``, a NULL owning 100 bytes and a 20-byte
       string in an eight-word queue: the head passes ``fill_word`` 8, the queue drops once and requests from word 12, and the
       words of the old generation are discarded as they land. A smaller NULL whose owned words are still
       in flight below ``fill_word`` makes no drop, and those words land behind the head, which ``held``
       does not count by its definition.
     - none
     - None needed, with W3's fix.
     - new case: NULLs owning 41, 64, 100 and 200 bytes among short strings, in one column and among
       eight columns, ``row_tready`` at 1 and at 75%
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
     - new case: 9 to 16 string columns of 0 to 4 bytes with int32 columns between them, at the
       configured lane count
   * - W18
     - The head of a column queue, loaded from a batch's first string and checked against every other
       start. A column with a long string passes its bytes as a NULL's, so the next string of the column
       starts where the head stands. A batch whose first string of the column is a NULL or a long string
       still loads the head from that field.
     - none
     - None needed for the column queues. The stream queue is W2.
     - new case: batches whose first row of a column is a NULL owning bytes, a long string, or empty, with
       short strings after
   * - W19
     - The release against ingest's first write. A granted word is read in its grant cycle. After a
       release in cycle t, the new batch's descriptor takes three cycles and its first beat one, and that
       beat is written from the next cycle, at t + 5 at the earliest. Fetch's reads of fixed-width words,
       validity and end offsets end with the last field, before the release.
     - none
     - None needed.
     - new case: batches of 512 string words back to back, one 4,096-byte column and then eight
       512-byte columns, with validity bitmaps on every column
   * - W20
     - Packed end offsets. R = 17 with eight string columns: column q covers end offsets 17q to 17q + 16,
       and the columns span words 0 to 4, 4 to 8, 8 to 12, 12 to 16, 17 to 21, 21 to 25, 25 to 29 and 29
       to 33, which is 40 word
       reads if each column reads its own and 34 = ceil(136 / 4) with the last word of each column kept
       from its read as the next column's first. R = 1 with eight columns needs words 0 and 1. With
       fixed-width columns between string columns, q counts string columns only.
     - none
     - None needed, with W8 and W9.
     - new case: eight string columns at R = 17, R = 1 and R = 32, and int32, string, int64, string,
       timestamp, string at R = 17 and R = 5
   * - W21
     - A drop never crosses into the next batch. A queue that has requested its column's last word in
       batch A and moved on keeps its words when the head passes a large NULL at A's end, and every word
       of A that is still needed was granted before the move.
     - none
     - None needed.
     - new case: batches whose last row is a NULL owning 64 to 300 bytes, followed by short strings in
       the other half and in the same half after an empty batch
