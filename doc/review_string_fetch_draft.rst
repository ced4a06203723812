String fetch review (draft)
===========================

This review covers the string fetch of the next release: a byte queue for each string column, filled by
word reads that are granted by need, emptied in row order by the slot builder, joined or split by the
number of string columns, and the new release of staging halves. It was done against the requirements and
the plan alone: the partition hand-off sheet (Function, Targets and Known risks), the Row encoder plan
(Sizes and rates, String fetch for the next release with Registers and size), Units and their interfaces
(all sections, mainly String reads for the next release, Staging memory map and Streams) and the Row
encoder interface (Ingress framing, Staging capacity, Errors, Rate, Egress format, Throughput, Resets).
The RTL, the testbench and the reference model were not read, and nothing was simulated on the design.

Each case was worked by hand through the rules as written. Rates come from two short cycle models written
for the review and not kept here, so they are estimates. The first models the queues, the bank grant and
the slot builder with a word usable four cycles after its request, and is run twice, once with a passed
word free for a request in the same cycle and once with the free registered. The second models the two
staging halves from the per-row figures in the plan's table of Sizes and rates. Percentages are against
four fields or 32 bytes a cycle, whichever binds, at four lanes. In "covered by", every check on the
present design compares each packet with the reference model (bytes, ``row_tkeep``, ``row_tlast``,
sequence numbers) and reads ``ROWS_SENT``. Where a rate is named, the bench records it against the next
release's goal, and the present design only has to be correct.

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
       plus the five-word window) that needs 21 words. The queue model gives the following, first with a
       same-cycle free and then with a registered one. Eight string columns, column 0 of 64 bytes and the rest of 0 to 4 bytes, with
       8-word queues, 81 / 67%. Eight columns of 256 bytes, 45 / 37%. One column of 64 bytes with 16
       joined words, 100 / 82%. One column of 4,096 bytes, 88 / 70%. Four columns of 1,024 bytes, 89 /
       73%. Nine string columns with column 0 of 64 bytes and eight empty ones (4-word split queues),
       28 / 22%.
     - serious
     - Size each queue for one string at four words a cycle: at least 24 words with a registered free,
       or 20 if a free reaches the request in the same cycle. At 24 words every case on the left gives
       100% in the model. Eight 24-word queues add 8,192 flops (about 16,400 cells). The cheaper form is
       to keep the stated depths for strings of up to 40 bytes and send longer strings through one
       24-word stream queue that reads them in row order, with the column queue passing their bytes as
       it passes a NULL's.
     - Directed run for each shape on the left in full batches (64 rows of one 64-byte column, one
       4,096-byte string a batch, eight 256-byte columns in two-row batches, and the others in 16-row
       batches), with ``row_tready`` at 1 and then low one cycle in four. Check every packet, and record
       the rate against a goal of 95.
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
     - Directed run with eight string columns in 16-row batches. In column 0, NULLs owning 100 bytes
       alternate with valid 20-byte strings, and the other columns hold 0 to 4 bytes. A second run has
       one string column in 32-row batches, where NULLs owning 200 bytes alternate with 20-byte strings,
       and the last row of one batch is such a NULL. Run with ``row_tready`` at 1 and random at 75%. The bench must see the valid strings'
       own bytes, and the NULLs as length -1 with no bytes.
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
     - Directed run in which every batch has one string column of 1 to 3 rows of 0 to 9 bytes. The
       lengths are chosen so that the batches end at every byte offset within a word, and the next
       batch in the same half starts in each of the four banks. ``row_tready`` is at 1. The bench must
       see every string exactly once, with no padding bytes.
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
     - Directed run of four result sets in this order: one column of 64-byte strings, eight columns of
       0 to 4 bytes, sixteen columns of 0 to 4 bytes, then one column of 64-byte strings. The next column
       set is committed while the last batch of each result set is being sent, and the next result set
       starts as soon as ``COMMIT_BUSY`` falls. ``row_tready`` is at 1. The bench must see every packet
       as in the model, with no packet holding rows of two result sets.
   * - V5
     - A batch whose string column has no bytes, for example four empty strings or NULLs owning none
       (offsets all 0, byte buffer length 0). The column has no words, so neither ``fill_end`` nor "the
       last word of its column" exists. Read literally, the half is never released, and ingest stops
       once both halves hold such batches. A batch with no rows has the same question for every queue.
     - undecided in the plan
     - A column without words counts as requested at once, and its queue moves on to the next batch at
       once. A batch with no rows is passed over by every queue.
     - Directed run of one result set whose batches are, in order, 16 rows of one string column of empty
       strings, R = 0, 16 rows of NULLs owning no bytes, 16 rows of 1 to 8-byte strings, two batches of
       empty strings, then 8-byte strings. ``row_tready`` is at 1. The bench must see length 0 and -1
       values, and all rows within the run's time limit.
   * - V6
     - Split mode pairs string columns q and q + 8 on one physical queue, which shows one window. With
       9 to 11 string columns, column 8 of row r and column 0 of row r + 1 can fall in one four-slot
       cycle (with nine columns in three rows out of four), and the second then waits a cycle. The queue
       model gives 75% for nine columns of 0 to 4 bytes, 83% for ten and 91% for eleven. Twelve or more
       give 100%.
     - moderate
     - Split only S - 8 queues, and pair string column 8 + k with column 4 + k, so that the two columns of
       a physical queue are always at least four string columns apart (nine and ten columns then give
       100% in the model). Another way is a window of its own for each split half. With five lanes the
       distance must be five.
     - Directed runs of 9, 10, 11 and 12 string columns of 0 to 4 bytes with 10% NULLs, in batches of the
       largest row count that fits 64 offset words, with ``row_tready`` at 1. Check every packet, and
       record the rate against the offset-memory bound of V8.
   * - V7
     - A large batch after a small one. The plan says fetch does not wait "as long as ingest runs ahead
       of the egress". But a half is ingested whole before fetch reads it, and the batch two back in the
       same half must be released first. For each pair of batches, fetch therefore needs at least
       ingest(b) + fetch(b) for the larger batch b. String-rows shape in alternating 32- and 64-row
       batches: 1.6 x 64 + 3 + 2.0 x 64 = 233 cycles, against 2.13 x 96 = 204 for the pair's egress, so at
       most 86% at the ingest rate as built (96% at the memories' 1.2 cycles a row). Eight short-string
       columns in alternating 16- and 32-row batches give at most 71%.
     - moderate
     - State the condition ingest(b) + fetch(b) + release ≤ egress(a) + egress(b) for batches a then b,
       and give the figures above as limits of whole-batch halves. The bench goal for alternating sizes
       is then set from them.
     - Directed runs of the string-rows shape in alternating 32- and 64-row batches, and of eight 0 to
       4-byte columns in alternating 16- and 32-row batches, with ``row_tready`` at 1. Check every
       packet, and record the rate against the limit stated.
   * - V8
     - The goal of four fields a cycle for every row shape against the offset memory, which gives S / 4
       cycles a row to ingest and to fetch, exactly the lanes' bound when every column is a string. With
       the descriptor and the hand-over, eight 0 to 4-byte columns give at most 94% in 32-row batches and
       89% in 16-row batches. Sixteen string columns (at most 16 rows a batch from 64 offset words) give
       at most 94%. One 4,096-byte string a batch takes 3 + 1 + 128 = 132 ingest cycles against 128.3
       at the egress, so at most 97%. The interface's "a little below" gives no number to verify.
     - moderate
     - Give these bounds in the interface (Throughput) as limits of the specified staging memories, and
       set the bench goals for these shapes from them. The queue scheme cannot lift them.
     - The runs of V1, V6 and V14 for these shapes record the rate against the stated bound.
   * - V9
     - Cell estimate. An AO222 picks one of three inputs, which is two two-input multiplexer equivalents
       and not three, and an N:1 select also needs an OR tree. Per bit, 8:1 takes 3 AO222 and an OR3, and
       24:1 takes 8 AO222 and three OR cells. Head windows then come to 8 x 5 x 64 x 4 = 10,240 cells,
       plus about 1,300 for the 16-slot windows of the joined queues. Slot select comes to 4 x 3 x 64 x
       11 = 8,448, and the aligners to 4 x 16 x 8 x 4 = 2,048. That is 22,000 against the table's 13,300,
       so the total is about 37,000 cells and not 28,500 (before V1's fix).
     - minor
     - Correct the ratio and add the joined windows and the select decode. Carry the total into the area
       figure that the next floorplan check uses.
     - First synthesis of the scheme, compared with the corrected table.
   * - V10
     - Register widths. ``in_flight`` (3 bits) cannot count eight words in flight in an empty 8-word
       queue, nor the 14 to 16 that a joined queue needs. ``held`` (4 bits) cannot count 16, and
       ``head_slot`` and ``tail_slot`` (3 bits) cannot index 16 slots. Recount per queue: 11 + 10 + 14 +
       4 + 4 + 5 + 5 + 1 = 54 bits, so 16 sets come to 864 flops, within the stated 900. Bank tags 4 x 3 x
       (3 + 3 + valid) = 84 plus a need order of 8 x 3 = 24 give 108 (110 stated). Queue words 4,096 and
       the total of 6,200 flops check.
     - minor
     - Widen the fields as above, and add the generation bit of V2 (12 flops).
     - Covered by the runs of V1 (one column of 64 bytes and of 4,096 bytes fill a joined queue) and V2.
   * - V11
     - A NULL that owns a few bytes, with a string of the same column after it in the same cycle. One
       string column holds "ab", a NULL owning "xyz", "cd" and "ef", all four in one cycle. The slot rule
       starts a slot at the head byte plus the bytes of the earlier slots of its column. The NULL's slot
       takes no bytes, so "cd" would start at "xy". Only the head's advance mentions a NULL's owned bytes.
     - minor
     - The in-cycle prefix counts each earlier NULL's owned bytes. This falls away with V3's fix, where
       each field carries its start address.
     - Directed run with one string column of 0 to 4-byte strings and 30% NULLs, half of them owning 1 to
       3 bytes, with ``row_tready`` at 1. The bench must see no owned byte on the wire.
   * - V12
     - Dropped or empty batches between string batches. Batch A (strings) is in half 0. Batch D, with
       R = 0 or an OFFSETS fault, takes half 1 and is released at once. Batch B (strings) then goes to
       half 0, after A's strings. The queue rule "moves on to the same string column of the next batch, in
       the other half" sends the fill pointer to half 1.
     - minor
     - The queue moves on to the next batch that has rows, in whichever half it is.
     - Directed run of string batches with, between them, an R = 0 batch, a batch with an OFFSETS fault,
       and a batch with a DESCRIPTOR fault, with ``row_tready`` at 1. The bench must see the rows of the
       good batches only, ``BATCHES_DROPPED`` and ``ERRORS`` as in the model.
   * - V13
     - The plan (String fetch for the next release) and the units document (String reads for the next
       release) both refer to a section named Rates of the specified memories, which neither document
       has. The figures are in Sizes and rates.
     - minor
     - Point both references to Sizes and rates.
     - Not a bench case. The document build is read once after the fix.
   * - V14
     - Eight 0 to 4-byte strings whose words meet on one bank. In 32-row batches of eight columns of
       4-byte strings, every column takes 16 words, so each starts in bank 0 and all eight queues want the
       same bank together. The first queue of the order takes all four banks. Because ``held`` leaves out
       words in flight, a queue wins twice in a row, so after idle the eighth queue's first word is
       granted in cycle 14. After that the demand is about one word a cycle out of four, and the model
       gives 99.6% at the queues, the same as with the columns spread over the banks.
     - none
     - None needed. The start-up delay only occurs after idle, because in a stream the queues prefetch
       the next batch.
     - Directed run of eight string columns of exactly 4 bytes in 32-row batches, then 0 to 4 bytes in 16
       to 32-row batches with 10% NULLs. ``row_tready`` is at 1 and then in bursts of 16 on, 4 off. Check
       every packet, and record the rate against V8's bound.
   * - V15
     - The grant by need against starvation. A refused queue waits only behind queues that hold fewer
       bytes. Each of those stops asking once it is full (two grants of four), or ranks behind once its
       words land. If the slot builder waits on a queue, the others fill up, so that queue comes first
       within 2 x 7 = 14 cycles. During a long string its queue takes every bank, but the other queues
       hold what they need until their turn.
     - none
     - None needed.
     - Covered by V1's mixed run (column 0 of 64 bytes, seven short columns), with the bench's cycle
       limit as the check that rows keep moving.
   * - V16
     - A string that crosses a word, a bank, and word 511 to word 0 of a half. Word 511 is bank 3 and
       slot 7 (15 joined), and word 512 is bank 0, address 0, slot 0. Since 512 is a multiple of 16, the
       slot order runs on without a break. Byte addresses count on to 8,191, and ``fill_word`` (10 bits)
       and ``head_byte`` (13 bits) hold them.
     - none
     - None needed.
     - Directed run with a batch of 510 string words in half 0, a short batch in half 1, then a batch
       in half 0 whose one string column starts at word 510, with strings of 13 and 40 bytes across the
       wrap. ``row_tready`` is at 1. Check every byte.
   * - V17
     - Strings of exactly 8, 9, 12, 13, 16 and 17 bytes take 1, 1, 1, 2, 2 and 2 slots. Three words at
       byte offset 7 cover 17 bytes, enough for a 12-byte first slot or a 16-byte chunk at any offset.
       "Four short strings a cycle" holds only for strings of up to 5 bytes at offset 7, because a slot
       must start in the first three words. A single column still meets its rate (2 strings of 12 bytes
       a cycle against 1.4 needed).
     - none
     - None needed. The plan's "four short strings" should say "of up to 5 bytes".
     - Directed run of one string column and of four string columns with every length from 0 to 17 at
       every byte offset, then one 4,096-byte string a batch, with ``row_tready`` at 1. Check every
       packet.
   * - V18
     - One string column of 1, 12 or 16 bytes in joined 16-word queues. The model gives 100% at the
       egress bound whether the free is in the same cycle or registered (64 bytes is V1).
     - none
     - None needed.
     - Directed runs of one string column of exactly 1, 12, 16 and 64 bytes in full batches, with
       ``row_tready`` at 1. Check every packet, and record the rate against 95.
   * - V19
     - Four columns at their stress shapes in 16-word joined queues. With 9 to 16 bytes in 32 to 64-row
       batches, and with 17 to 64 bytes in 8 to 16-row batches, the model gives 100%. The string-rows
       shape (four 0 to 8-byte strings, four int32) also gives 100%. Each column needs at most 0.9 words
       a cycle, and a 64-byte string (8 words) fits the queue.
     - none
     - None needed.
     - Directed runs of the two four-column shapes with 10% NULLs, with ``row_tready`` at 1 and random at
       90%. Check every packet, and record the rate against 95.
   * - V20
     - Sixteen string columns of 0 to 4 bytes, and of 9 to 16 bytes, in 4-word split queues. The model
       gives 99.8% and 100% at the queues, since no pair of columns q and q + 8 falls in one cycle at 16
       columns. The rate is bounded by V8.
     - none
     - None needed.
     - Directed run of 16 string columns in 16-row batches with 10% NULLs, with ``row_tready`` at 1.
       Check every packet.
   * - V21
     - A core reset in the middle of a string. The minimum ``core_rst_n`` of 4 cycles covers the 3-cycle
       read pipeline, so no landing survives the reset, provided the bank tags' valid bits and the queue
       counts are reset. The queue words need no reset.
     - none
     - None needed. The plan should list the tag valid bits among the reset flops.
     - Directed run in which ``core_rst_n`` is low for exactly 4 cycles during the egress of a 4,096-byte
       string, and again while a batch of 0 to 4-byte strings is in the queues. The query engine restarts
       with a descriptor. The bench must see no beat during the reset, a first packet with sequence
       number 0 and only the new batches' bytes.
   * - V22
     - The release against ingest overwriting words that are read but not landed. Fetch releases a half
       in the cycle that the last word's read is granted, and that word lands within three cycles. The
       next batch in the half needs its descriptor (3 cycles) and an offsets beat (1 cycle) before its
       first string bytes are written, which is at least 5 cycles after the release. Its words reach an
       old word only after they have run round the ring. Other queues are then working on the other
       half's banks, so that last read is never refused.
     - none
     - None needed, if "requested" in the release rule means granted. The plan should say so.
     - Directed run of full 512-word string batches (one column of 4,096 bytes, then eight columns of
       512 bytes) back to back, with ``row_tready`` at 1. Check every byte.
   * - V23
     - The end of a batch into a result set with fewer string columns, or none, in the same queue mode
       (eight string columns, then six, then only int32 columns). The higher queues drain their tails and
       then stay idle. This holds once V3's fix is in.
     - none
     - None needed beyond V3.
     - Directed run of three result sets (eight string columns of 0 to 8 bytes, then six, then four int32
       columns), each committed while the one before is being sent, with ``row_tready`` at 1. Check every
       packet.
