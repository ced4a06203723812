Units and their interfaces
==========================

Data moves west to east through the units below. Every unit boundary is a register, and every stream between
units uses valid and ready with a registered ready (a skid buffer on the receiving side), so that no
combinational path crosses a unit. The records are the packed structs of ``row_encoder_pkg``.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - ingest
     - ``ingest``
     - ingress skid buffer, descriptor parsing and checks, writes into the free staging half, offset engine
       with a queue of two offsets beats, batch records
   * - staging
     - ``staging``
     - the 19 register files behind ``sram_2p_128x64`` and ``sram_2p_64x64``, and half ownership
   * - field fetch
     - ``fetch``
     - reads the full half in row order and sends ``LANES`` field records a cycle, with end offsets and
       validity read ahead by walkers of their own
   * - length stage
     - ``length``
     - value lengths, row length, row queue, row header and packet close decisions
   * - dispatch
     - ``dispatch``
     - splits fields into lane slots, reads short strings word by word and longer strings 32 bytes at a
       time, releases string halves
   * - formatter lanes
     - ``format_lane`` x ``LANES``
     - one slot a lane a cycle into one segment of up to 23 bytes
   * - byte packer
     - ``packer``
     - places segments in a 64-byte window and emits 32-byte words
   * - packet assembly
     - ``packet``
     - two ping-pong 8 KB buffers (four ``sram_1p_256x128``), header patch, egress
   * - register slave
     - ``ahb_regs``
     - AHB-Lite slave, registers, commit check (hclk)
   * - crossings
     - ``config_sync``, ``status_sync``
     - configuration and status handshakes between hclk and core_clk

Staging memory map
------------------

Each half h (0 or 1) has its own memories, but the validity memory is shared.

.. list-table::
   :header-rows: 1

   * - memory
     - instances
     - layout
   * - fixed-width space
     - four 128x64 banks a half
     - word g (0 to 511) lies in bank g mod 4 at address g / 4
   * - string space
     - four 128x64 banks a half
     - word g lies in bank g mod 4 at address (g mod 512) / 4; byte b of the space is byte b mod 8 of word
       b / 8, byte 0 in bits 7:0
   * - offsets
     - one 64x64 a half
     - release 1.0: a string column's word j holds the end offsets of rows 4j to 4j+3, row 4j+i in bits
       16i+15:16i. Next release: the low 12 bits of each end offset, five to a word and packed across the
       string columns, entry i of a word in bits 12i+11:12i and bits 63:60 zero (section Staging halves).
       An end offset is the string-space byte address just past the row's string
   * - validity
     - one 64x64 for both halves
     - column c, rows 64k to 64k+63 at address 32h + 2c + k, row r in bit r mod 64

A column's start in each space follows the capacity rule of the interface document, except that a batch's
first string column starts at the word after the last batch's strings in the same half, and the string
space runs on around its 512 words. The string of row r of a string column runs from the end offset of row
r-1 (for row 0, the column's ``string_base``) to the end offset of row r, whatever the row's validity. Byte
addresses and end offsets count on past 4095, up to 8191, and only their low 12 bits address the banks. The
next release keeps only those 12 bits in the offset memory. Four consecutive words of either space always
lie in four different banks, so one read of four consecutive words is always possible.

The SRAM wrappers give read data two cycles after the read enable, from a channel register. The four string
banks of a half are read either together, four consecutive words from one word index, or each at an address
of its own.

Streams
-------

* ingest to fetch: a ``batch_t`` record for each half, with the half's full flag. Fetch takes halves in the
  order ingest fills them: 0, 1, 0 and so on.
* fetch to length: ``LANES`` ``field_t`` records a cycle, in row order, each with its own valid bit, packed
  from lane 0 upward. A batch with no rows, or whose rows were dropped, sends one marker. Fetch releases such
  a half at once; otherwise it moves on to the next full half after the batch's last field.
* length to dispatch: whole rows, one or more ``field_t`` records a cycle, each row marked with its row length
  and column count on the first field and its packet close on the last. The length stage holds a row until it
  knows whether the next row fits the open packet, or until the row is the last of its batch and the next
  batch's first row has not arrived within 64 cycles.
* dispatch to lanes: ``LANES`` ``slot_t`` records a cycle, slot i to lane i, packed from lane 0 upward. All
  lanes advance together.
* lanes to packer: ``LANES`` ``segment_t`` records a cycle, all lanes with the same latency. The packer takes
  the longest prefix that fits its window and holds the rest.
* packer to packet: 32-byte words with the first and last word of each packet and the packet's byte and row
  counts at its close. Word 0 of the filling buffer is held in a register until the close patches its header.
* dispatch releases a half after the slot with ``batch_last`` of that half has had its bytes read.
* a half is free for the next batch once fetch has released it. When the new batch's string words and
  those of the batch before it in that half add up to more than 512, ingest holds the new batch's
  string-byte beats until dispatch has released that batch, since its last row can still wait in the length
  stage for the next batch. Otherwise the two batches' strings lie apart and the beats go at once.

String reads
------------

Dispatch holds eight input groups in its queue. It reads a string of 1 to 8 bytes (a short string) as its
one or two words. Each queue lane offers one string a cycle: its oldest short string not yet read, or, when
it has none, the field waiting at its input port, so that reads start before the field is taken. The offers
are granted oldest first, in an order registered from their ages in the cycle before, while their banks
are free and their half is that of the oldest offer. The words land three cycles later. Each bank's pair of words is aligned once to the byte
of the string that starts in it, and the bytes go to the field's queue entry, or to a port register while
the field waits at the port. A window place whose short string has not landed is not taken, nor is any
place after it, and a place whose bytes land in this cycle takes them from the landing path. A short string
is then built like a fixed-width field, so several start in one cycle.

A longer string keeps the earlier scheme: a read of four words from 4 bytes before its start, then one
further read for every 32 bytes, used in stream order, with at most one such string starting in a cycle.
Landed reads wait in the staging channel or in one of three holds. A word read overwrites only the channel
of its banks, so a landed string read still in the channel is copied into a hold first.

Word reads and string reads never go out in the same cycle. A register gives word reads the turn while
short strings wait, and a waiting string read takes every other cycle, or any cycle in which no short
string waits.

A NULL string is never read, so the bytes it owns are skipped. A string of 8 bytes or fewer always lies in
two consecutive words, which are in two different banks of the same half, so it never crosses a half.

String reads for the next release
---------------------------------

This section is the scheme that the next release builds in field fetch and dispatch. It is not in the
present RTL. It replaces the short-string word reads, the 32-byte string reads, the three holds and the
eight-group queue of dispatch (section String reads above) by a byte queue for each string column and one
stream queue for long strings, filled ahead of the lanes in string-space order and emptied in row order. It
was reviewed before any RTL was written, and the rules below carry the fixes of that review (design review,
section String fetch of the next release). The rates it is sized for are in the plan, section Rates of the
specified memories.

Column queues
~~~~~~~~~~~~~

The string columns of a result set are numbered in column order, string column 0 being the first string
column of the row, and S is their count. Field fetch holds eight column queues. Queue q serves string
column q. Each queue is a circular buffer of eight 64-bit words with the pointers below, and the bytes of
its column pass through it in string-space order, NULL strings' bytes included, except the words of long
strings (below), which it skips.

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - holds
   * - ``words``
     - 8 x 64
     - string-space words of the column, in order
   * - ``fill_word``
     - 1 + 10
     - half and string-space word index of the next word to request
   * - ``fill_end``
     - 10
     - last word of the column in its batch
   * - ``head_byte``
     - 1 + 13
     - half and string-space byte address of the next byte that a slot takes
   * - ``head_slot``, ``tail_slot``
     - 4 + 4
     - slot of the head word, and slot that the next request lands in
   * - ``held``, ``in_flight``
     - 5 + 5
     - words landed and not yet passed by the head, and words requested and not yet landed, dropped ones
       included
   * - ``generation``
     - 2
     - counts the queue's drops, and travels with each read
   * - ``batch``
     - 1
     - which of the two batch records the queue works on

A queue requests words while ``held + in_flight`` is under its depth, and never past the end byte of the
last end offset that field fetch has read. When ``fill_word`` has passed ``fill_end``, by a request or by a
drop, or at once when the column has no bytes in its batch, the queue moves on to the same string
column of the next batch that has rows, in whichever half that batch is. Batches of no rows and dropped
batches are passed over. Words of two batches therefore follow each other in one queue. The slot that a
word lands in is of the form 4k + b for a word of bank b, so at a move the tail skips up to three slots to
the first slot of the new word's bank.

Every string field from the length stage carries its start byte. The head of a queue loads that address at
the first string of each batch, and a slot builder assertion holds every other string's start byte to the
head. The slots of one column in a cycle therefore start where the earlier ones end, counting the bytes
that NULLs own.

When the head passes ``fill_word`` (a NULL that owns more bytes than the queue holds), the queue drops its
words, steps its generation and requests from the head's word. A word that lands with another generation is
discarded, and it counts in ``in_flight`` until it lands. Two bits tell the current reads from those of the last
three drops, because drops can follow in consecutive cycles while a read stays in flight for three. A drop never
crosses into the next batch: a queue that has moved on keeps its words. A long string's words are skipped
without a drop: field fetch marks the string when it builds its field, and the queue's fill pointer steps
over the string's whole words, reading only a first or last word that also holds bytes of other strings.

With four string columns or fewer, queue q + 4 joins queue q as a circular buffer of 16 words for string
column q. With more than eight string columns, S - 8 queues are split into two queues of four words, and
string column 8 + k shares the queue of string column k + max(0, 8 + LANES - S). That keeps the two
columns at least LANES fields apart on both sides around the row, so they never give slots in the same
cycle and can share one window. A split half shows four words. With LANES = 5 and nine string columns no
queue is that far apart, so the split halves there get a window each.

The assignment of string columns to queues (joined for S of 1 to 4, one queue a column for 5 to 8, split
and paired as above for 9 to 16) is the queue mode, and it follows S of the result set's configuration.
When a result set's mode or its pairing differs from that of the result set before, the queues request none
of its words until the slot builder has passed the last string of the result set before, which costs about
20 cycles at such a boundary. A result set with no string columns, before or after, switches at once.

Long strings
~~~~~~~~~~~~

A string of more than 40 bytes does not go through its column queue. One stream queue of 24 words takes the
long strings of every column in row order, reading each string's words four at a time from its first word.
Field fetch knows the start and length of each string when it builds the field, so it hands the stream
queue the long strings in the order the lanes use them, up to four ahead, each as a record of its start
byte and length. The stream queue has the same pointers as a column queue, and its head loads the start
byte of every long string, not only of a batch's first. A string that starts where the one before it ends
(the same column in consecutive rows) is read on without a skip. The stream queue shows five words from its
head and a second window of five words from the next string's first word, so that the last slot of one
long string and the first slots of the next can be built in one cycle. While one long string is sent, the
lanes take up to 32 bytes of it a cycle, four words, and a word is usable four cycles after its request, so
the queue holds 16 words in flight and in use and five in its window, 21 of its 24. That holds only if a
word that the head passes in one cycle is free for a request in the next, which the queue's counts must
give.

Bank reads
~~~~~~~~~~

The four string banks of the half give one word each a cycle. Each queue asks for its next words, up to
four and up to its free space: words w, w + 1 and so on, which lie in four different banks. The queues are
served in order of need, fewest held bytes first, with the stream queue first while it sends a long string,
in an order registered from the cycle before, and each queue is granted the longest run of its words whose
banks are still free. The first queue of the order is always granted its whole request, and a queue left
out moves up the order, so none waits more than the queue count in cycles. A grant reserves the queue's next
slots, so words land in order. A bank's read carries a four-bit queue tag, a four-bit slot tag and the
queue's generation through the three cycles of the SRAM read and its channel register.

Slots
~~~~~

Dispatch builds up to ``LANES`` slots a cycle from the length stage's fields in row order, as now. A string
takes one slot for its length and first 12 bytes and one more for each further 16 bytes, and a NULL takes
one slot and no bytes. Each queue shows the five words from its head word (40 bytes) to the slot builder.
A slot is built only when all its bytes lie in the five words of its queue and have landed, and the slots
after one that is not built wait for the next cycle. A slot carries three words, picked at word 0, 1 or 2
of its queue's window, and a byte offset of 0 to 7, and its lane aligns the bytes. The head byte of each
queue then advances by the bytes that its slots took and the bytes that its NULLs own, and the words that
it passed are freed.

The five words let one column give two 16-byte chunks, or up to six strings of 1 to 5 bytes, in a cycle, so
rows with a single string column reach the egress bound.

Staging halves
~~~~~~~~~~~~~~

End offsets are held as their low 12 bits, five to a 64-bit word, and consecutive string columns share
words. String column q of a batch of R rows takes entries q x R to q x R + R - 1, and entry e lies in word
e / 5 at bits 12i+11:12i, where i = e mod 5. Bits 63:60 of every word are zero. A batch therefore takes
ceil(S x R / 5) words at ingest and at fetch. Ingest holds a word that two columns share in a register
until its fifth end offset has come, or until the batch's last end offset, and fetch keeps the last word of
each string column, so each side touches every word once. An offsets beat carries 16 end offsets and
completes zero to four words. The capacity rule of the interface (section Staging capacity) stays as it
is, ceil(R / 4) words for each string column, so the new format changes no batch's fit and no error.

Only the low 12 bits of an end offset address a half's 4 KB string space, so fetch takes a string's length
as its end offset less its start, modulo 4,096, and adds the length to the start to count on past 4,095 as
release 1.0 does. The difference is 0 both for an empty string and for a string of exactly 4,096 bytes. A
batch's string words total at most 512, so at most one string of a batch is 4,096 bytes, and every other
string of that batch is then empty. Ingest sees the full 32-bit Arrow offsets, so it records that string
in the batch record, and fetch gives that field the length 4,096. A NULL that owns 4,096 bytes is recorded
in the same way. No function of release 1.0 is removed.

.. list-table:: Batch record fields of the next release
   :header-rows: 1

   * - field
     - bits
     - holds
   * - ``full_string``
     - 1
     - the batch holds one string of 4,096 bytes
   * - ``full_column``
     - 4
     - its string column
   * - ``full_row``
     - 7
     - its row

With 16-bit end offsets four to a word, rows of eight short-string columns passed the offset memory at
2.00 cycles a row each way, the lanes' own rate, and every hand-over of a half was lost at the egress. At
five to a word they take 1.6 cycles a row, the lanes bind, and the bound of that shape rises from 87.0 to
96.0 (plan, section Rates of the specified memories).

Field fetch reads the fixed-width words, validity and end offsets of a half as now, and the queues read its
string bytes. Fetch releases a half when its last field has gone to the length stage, and ingest may then
take it for the next batch. The string space keeps the ring placement of release 1.0: the next batch's
strings go after those of the batch before it in the half, and its string-byte beats wait only while its
words and the words of that batch that no queue has yet been granted add up to more than 512. A granted word
is read in the cycle of its grant, so no read meets the new write. A queue is granted a word only when it
has room, so the grants follow the egress, and tying the release of the whole half to them would hold
ingest for about nine cycles a batch of long strings. The stream queue's 24 words are 1.6 rows of that
shape, or 9.4 cycles at the egress (``scripts/review_rates.py``). Dispatch no longer releases a half. Fetch
starts the reads of the next half as soon as ingest hands it over, while the queues still hold the tail of
the batch before it.

A half is ingested whole before fetch reads it, so each half passes through ingest and fetch in turn. The
egress is not held up as long as the ingest and fetch of one batch, with the release, take no longer than
the egress of that batch and the one before it. The plan's section Rates of the specified memories gives
what the strict hand-over allows for each row shape.
