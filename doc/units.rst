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
     - ingress skid buffer, descriptor parsing and checks, writes into the free staging half, string
       placement in the ring of each half, offset engine with a queue of two offsets beats, batch records
   * - staging
     - ``staging``
     - the 19 register files behind ``sram_2p_128x64`` and ``sram_2p_64x64``, and half ownership
   * - field fetch
     - ``fetch``
     - reads the full half in row order and sends ``LANES`` field records a cycle, with end offsets and
       validity read ahead by walkers of their own, and releases the half
   * - length stage
     - ``length``
     - value lengths, row length, row queue, row header and packet close decisions
   * - dispatch
     - ``dispatch``
     - reads each string column into a queue of its own, cuts fields into lane slots and aligns each string
       slot's bytes from its queue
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
     - the low 12 bits of each end offset, five to a word, the string columns of a batch one after the
       other (section End offsets). An end offset is the string-space byte address just past the row's
       string
   * - validity
     - one 64x64 for both halves
     - column c, rows 64k to 64k+63 at address 32h + 2c + k, row r in bit r mod 64

A column's start in each space follows the capacity rule of the interface document, except that a batch's
first string column starts at the word after the last batch's strings in the same half, and the string
space runs on around its 512 words. Every string column starts at a new word. The string of row r of a
string column runs from the end offset of row r-1 (for row 0, the column's ``string_base``) to the end
offset of row r, whatever the row's validity. Byte addresses count on past 4095, up to 8191, and only their
low 12 bits address the banks. Four consecutive words of either space always lie in four different banks.

The fixed-width, offset and validity memories give read data two cycles after the read enable, from the
channel register of their SRAM wrapper. The string banks have no channel register. Their word comes from
the macro's pins one cycle after the read enable and goes straight into a queue word of dispatch. Each of
the four string banks of a half is read at an address of its own.

Streams
-------

* ingest to fetch and dispatch: a ``batch_t`` record for each half, with the half's full flag. Fetch takes
  halves in the order ingest fills them: 0, 1, 0 and so on. The string queues of dispatch take a half's
  record once, when they move to its batch, and tell fetch so (``record_taken``).
* fetch to length: ``LANES`` ``field_t`` records a cycle, in row order, each with its own valid bit, packed
  from lane 0 upward. A string field's value holds its string column (the count of string columns before
  it in the row), its start byte and its length. A batch with no rows, or whose rows were dropped, sends one
  marker.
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
* fetch releases a half once the batch's last field or marker has gone to the length stage and the string
  queues have taken the batch's record. The half is then free for the next batch.
* dispatch signals a half (``string_release``) once its queues have been granted every string word of the
  batch in it. Staging counts for each half the batches whose strings are still in use, up to two, and a
  half does not take a third. Ingest writes the string bytes of a new batch under the ring rule of section
  Halves and the string ring.

String reads
------------

Dispatch reads the string bytes of each string column of a batch, in string-space order, into a queue of
its own, and the lanes take each slot's bytes straight from the queue words. A word is read once however
many strings it holds, and the bytes of a string that a NULL owns go through the queue with the rest of its
column, unless the slots have passed them before they are requested.

Queues
~~~~~~

Dispatch holds 64 queue words in 16 groups of four, word b of each group for string bank b. String column q
of a row (string column 0 being the first string column in column order) uses queue q. The count S of
string columns sets how many groups each queue takes, which is the queue mode:

.. list-table::
   :header-rows: 1

   * - string columns S
     - groups a queue
     - words a queue
     - groups of queue q
   * - 1 to 4
     - 4
     - 16
     - 4q to 4q+3
   * - 5 to 8
     - 2
     - 8
     - 2q and 2q+1
   * - 9 to 16
     - 1
     - 4
     - q

Word g of the string space lies in the queue word given by its own index, in bank g mod 4 and in group
(g / 4) mod (words a queue / 4) of its queue's groups. A queue is therefore a ring over word indexes, and a
landing word needs no pointer. Each queue word holds its state (free, in flight, landed or dropped), its
half and bits 9:2 of its word index, which the checks use. A batch with no string columns keeps the mode of
the batch before.

The queues work on one batch at a time, in the order that ingest fills the halves. Each queue reads its column
from the column's first word up to the next string column's first word, or to ``string_stop`` for the batch's
last string column. The column tables of the next full half are registered from its record, and the queues
move to that batch once every word of the present one has been granted. Batches with no rows and dropped
batches are taken in the same way but passed over at once, so the queues can come back to a half that fetch
still holds for a batch they have passed. Each half therefore has a flag that its record is taken, set when
the queues move to its batch and cleared when fetch releases the half, and the queues look only at a full
half whose flag is clear. The queues run at most one batch ahead of the slot builder.
A batch in the same half as the present one, or in another queue mode, waits until the builder has passed
every batch before it, and a change of mode also waits while the lanes are held with a string slot in their
registers. Words of two batches therefore share the queues only when they lie in different halves.

A queue asks for words while its column has words left, from its fill word, or from the builder's head
when the builder has already passed the fill word. It asks only when the queue word of its next word is free.

Bank grants
~~~~~~~~~~~

Two queues are granted reads in a cycle. A queue that has waited 8 cycles with a request goes first, the
longest wait ahead, and the other queues follow with the fewest held words first, landed and in flight
counted. The keys are registered, and the two best are found by a tree of pairs and registered again, so
the grants of cycle t use an order taken from the state of cycle t - 2.

The first queue of the order gets its whole request: up to four consecutive words from its fill word,
ending before the first word whose queue word is not free or at the column's last word. The four words lie
in four banks. The second queue gets the words of its own request up to the first bank that the first queue
took. A queue that is left out keeps its age, so no request waits more than 26 cycles. A queue gets no grant
while the lane registers are held with one of its slots (section Lane word selection).

Read latency
~~~~~~~~~~~~

A grant of cycle t is registered to the bank's read enable and address in cycle t + 1, and the word lands
from the macro's pins in its queue word in cycle t + 2. The queue words of a grant change state in t + 1,
beside the read, and the grants of t + 1 count them as taken. Each read carries its group, half and word tag
through the two cycles. The words of a queue are granted in order, so every word below the queue's fill
pointer of the cycle before is in its queue word by the time a slot dealt in this cycle reads it.

Slot builder
~~~~~~~~~~~~

The builder holds two groups of up to ``LANES`` fields from the length stage. It cuts up to ``LANES`` slots
a cycle, from the first field that is not yet cut through and on into the second group, so that a long
field does not leave lanes empty. A string takes one slot for its length and first 12 bytes and one more
for each further 16 bytes, and a NULL takes one slot and no bytes. Cut slots wait a cycle in a register and
then join a ring of 4 x ``LANES`` slot records (16 at four lanes). Its tail and its dealt places both wrap at
that count, which is a power of two only at four lanes. A string slot carries its place in its queue where a
fixed-width slot carries its value: the queue, the word and byte offset of its first byte, the last word
that holds its bytes, and the byte after those it passes. For a string's last slot that byte is the end of
the string, so the bytes of NULLs and of empty strings are passed as well.

The first ``LANES`` records of the ring are dealt to the lanes in order, as far as their bytes have landed.
A slot's bytes have landed when its last word is below its queue's fill pointer of the cycle before, or when
the queues have moved on past its batch. A slot that has not landed waits for the next cycle, and so does
every slot after it. A slot that ends a batch ends the deal of its cycle. The ring keeps the places of its
first ``LANES`` records decoded in registers, so the dealt window is one level of AND-OR.

Lane word selection
~~~~~~~~~~~~~~~~~~~

Dealt slots go to the lane registers. In the next cycle in which the lanes advance, each lane takes, for
every bank, the word of its slot's queue from the 16 groups, puts the three words from the slot's first word
in order and shifts them by the byte offset. A first slot takes 12 bytes and a further slot 16. The slot
record that the lanes receive is that of release 1.0.

While the lanes are held, the lane registers keep their slots, the queues of those slots are granted no
read, and the queue mode holds.

Freeing passed words
~~~~~~~~~~~~~~~~~~~~

Each queue's head is the first word that the builder still needs. A deal registers, for each queue that its
slots pass, the first word passed (the head, or the slot's own first word at the batch's first string) and the
count of words up to the word that holds the byte after the last dealt slot's bytes, 16 for 16 or more. That
word may hold the next string's first bytes, so it is not freed. The words are freed in the cycle after the
deal from these registers, which keeps the dealing decision off the word states, and the grants of that cycle
count them as free. When a slot that ends a batch is dealt, every word of that batch's half is freed in the
next cycle.

The lane registers read the words in the cycle after the deal at the earliest, and their queues get no read
while they wait, so no freed word is written over before its slot has taken it.

A word that is passed while its read is in flight, or whose grant the builder has passed by the time the
grant is applied, is marked dropped. It is discarded when it lands, and its queue word is not granted again
until then.

Halves and the string ring
~~~~~~~~~~~~~~~~~~~~~~~~~~

Fetch holds a half until the batch's last field or marker has gone and the queues have taken the batch's
record, and then releases it. Ingest may take the half for the next batch while the queues still read the
strings of the batch before.

A batch's strings start at the word after those of the last batch in the same half and run on around the
half's 512 words. Until the queues have been granted every word of that earlier batch, its words keep their
whole range. A step of string bytes is written at once unless it comes within 16 words of that range, and
such a step waits until the queues have been granted all of the earlier batch's words. Beats arrive in
order, so only the tail of a batch's last string columns can wait. The margin is needed because the ingest
head and skid registers take two beats past the one that waits. Every step counts as four words and the
check is registered from the pointer of the step before, so a partial last step of a column can wait up to
three words early. A batch with no rows, or a dropped one, gives up its strings at once, so the half's
strings stay those of the batch before it.

End offsets
~~~~~~~~~~~

End offsets are held as their low 12 bits, five to a 64-bit word, and consecutive string columns share
words. String column q of a batch of R rows takes entries q x R to q x R + R - 1, and entry e lies in word
e / 5 at bits 12i+11:12i, where i = e mod 5. Bits 63:60 of every word are zero. A batch therefore takes
ceil(S x R / 5) words at ingest. Ingest holds a word that two columns share in a register until its fifth
end offset has come, or until the batch's last end offset, and writes one word a cycle. An offsets beat
carries 16 end offsets and completes zero to four words. The capacity rule of the interface (section
Staging capacity) stays at ceil(R / 4) words for each string column, so the format changes no batch's fit
and no error. The batch record gives each string column's first word and entry (``offset_base``,
``offset_entry``).

Every staging write goes to the half being filled in the cycle of the write. A batch that ends normally
keeps its half until the engine has written its last word. A framing fault moves the fill to the other half
in the next cycle, so the words that the engine, the queue ahead of it and the held register have not yet
written are dropped with the batch.

Fetch reads the words in the order that the fields use them: row by row, and in each row the string
columns whose field needs a new word, with every column's first word read in row 0. A word that two columns
share is read once for each, so a batch of eight string columns takes up to 8R / 5 + 8 reads, and a row
without reads takes a cycle.

Only the low 12 bits of an end offset address a half's 4 KB string space. Fetch takes a string's end as the
column's base plus the difference of the low 12 bits, modulo 4,096, since a column's strings lie within
4,096 bytes of its base. A column that reaches exactly 4,096 bytes ends where it starts in those bits, so
ingest, which sees the full Arrow offsets, records the row where the column's end offset reaches 4,096. That
covers a single string of 4,096 bytes and any column whose strings add up to 4,096 bytes. A batch's string
words total at most 512, so only one column can do so. Fetch ends that row's string at the base plus 4,096,
and gives every later row of the column an empty string there. A NULL whose owned bytes reach 4,096 is
handled in the same way.

.. list-table:: Batch record fields for a column of 4,096 bytes
   :header-rows: 1

   * - field
     - bits
     - holds
   * - ``long_string``
     - 1
     - a string column of the batch reaches 4,096 bytes
   * - ``long_column``
     - 4
     - that column
   * - ``long_row``
     - 7
     - the row where its end offset reaches 4,096

With 16-bit end offsets four to a word, rows of eight short-string columns passed the offset memory at
2.00 cycles a row each way, the lanes' own rate. At five to a word they take 1.6 cycles a row, and the
bound of that shape rises from 87.0 to 96.0 (plan, section Rates of the specified memories).

A half is ingested whole before fetch reads it, so each half passes through ingest and fetch in turn. The
egress is not held up as long as the ingest and fetch of one batch, with the release, take no longer than
the egress of that batch and the one before it. The plan's section Rates of the specified memories gives
what the strict hand-over allows for each row shape.

Departures from the reviewed scheme
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scheme was reviewed before any RTL was written (design review, section String fetch of the next
release). The RTL departs from it as follows, and the run record String fetch in the RTL gives the
figures.

* The queues sit in dispatch beside the slot builder, not in field fetch, and have no head windows. A lane
  picks each of its three words from the 16 groups of its bank, and dispatch aligns the bytes, so the slot
  record stays as it was.
* There is no stream queue. Long strings pass through their column's queue, which holds 16 words with four
  string columns or fewer. One column of long strings alone runs slower than in release 1.0, as the
  ``string_fetch`` cases of V1 showed at commit b50429e (87 for one column of 64 bytes, 77 for 4,096
  bytes, 48 for eight columns of 256 bytes and 28 for nine columns of 64 bytes).
* With more than eight string columns every column has a queue of four words, and no two columns share one.
* A word lies in the queue word of its own index, so a move to the next batch needs no skip. The queues
  move to the next batch together, at most one batch ahead of the builder.
* A passed word still in flight is marked in its queue word and dropped on landing, and the queue word is
  not granted again until then. There is no generation count.
* Two queues are granted a cycle, from an order registered two cycles before, in place of every queue in
  order. On short strings at seed 1 the banks gave 1,284 words in the 511 cycles that had a grant, so the
  grants are not the limit there.
* A beat of string bytes waits only near the earlier batch's words (section Halves and the string ring).
  The reviewed rule, a count of the words not yet granted, lets the 513th word of two batches in while the
  first is unread when the builder has passed a word of it, and fails the ``string_ring`` run's exact fit
  case.
* The words that a deal passes are freed in the cycle after it, so that the deal ends at registers.
* Fetch reads a word of end offsets that two string columns share once for each column. Keeping each
  column's first word for the column before gave the same figures at seeds 1 to 4 and cost about 11,000
  cells.
* Ingest records the row where a string column reaches 4,096 bytes, in place of a single string of that
  length, which also covers a column whose strings add up to exactly 4,096 bytes.
