Row encoder interface
=====================

The row encoder takes Arrow record batches from the query engine on a 512-bit AXI4-Stream, encodes each row
as a PostgreSQL DataRow message, packs whole rows into packets of up to 8 KB and sends the packets to the TCP
offload engine on a 256-bit AXI4-Stream. Software sets the column types, format codes and packet size for each
query through an AHB-Lite register slave. This document gives what is seen at the ports and registers, and is
the reference for the testbench and the reference model.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0625 GHz (941 ps)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted and released asynchronously; the block releases it on ``core_clk``
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 400 MHz, asynchronous to ``core_clk``
   * - ``hresetn``
     - in
     - 1
     - hclk
     - AHB bus reset, active low, asserted and released in step with ``hclk``
   * - ``arrow_tvalid``, ``arrow_tready``
     - in, out
     - 1, 1
     - core_clk
     - ingress handshake
   * - ``arrow_tdata``
     - in
     - 512
     - core_clk
     - ingress data, byte 0 in bits 7:0
   * - ``arrow_tkeep``
     - in
     - 64
     - core_clk
     - not used: every ingress beat is full, since Arrow pads each buffer to 64 bytes
   * - ``arrow_tlast``
     - in
     - 1
     - core_clk
     - last beat of a batch
   * - ``row_tvalid``, ``row_tready``
     - out, in
     - 1, 1
     - core_clk
     - egress handshake
   * - ``row_tdata``
     - out
     - 256
     - core_clk
     - egress data, byte 0 in bits 7:0
   * - ``row_tkeep``
     - out
     - 32
     - core_clk
     - bytes present: all ones, except on the last beat of a packet, where the low N bytes are present
   * - ``row_tlast``
     - out
     - 1
     - core_clk
     - last beat of a packet
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
       ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - hclk
     - AHB-Lite slave inputs (``ahb_hburst`` and ``ahb_hprot`` are not used)
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     -
     - 0 in functional operation; 1 in scan shift
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16
     -
     - scan chains; ``scan_out`` is 0 until the chains are stitched in the layout

Both AXI4-Stream interfaces follow the usual rules: a beat is transferred in a cycle where valid and ready are
both 1, and valid with its data holds until the transfer. ``arrow_tready`` and ``row_tvalid``, ``row_tdata``,
``row_tkeep`` and ``row_tlast`` come from flip-flops through one buffer each, with no logic on the way.
``row_tready`` goes through one buffer into a skid buffer. Every other port has a buffer of its own at its
pin as well.

Column types and formats
------------------------

.. list-table::
   :header-rows: 1

   * - code
     - type
     - Arrow value
     - formats
     - value bytes on the wire
   * - 0
     - int8
     - 1 byte, signed
     - text or binary
     - text: decimal; binary: 2 bytes, sign-extended
   * - 1
     - int16
     - 2 bytes, signed
     - text or binary
     - text: decimal; binary: 2 bytes
   * - 2
     - int32
     - 4 bytes, signed
     - text or binary
     - text: decimal; binary: 4 bytes
   * - 3
     - int64
     - 8 bytes, signed
     - binary
     - 8 bytes
   * - 4
     - float32
     - 4 bytes, IEEE 754
     - binary
     - 4 bytes, the same bits
   * - 5
     - float64
     - 8 bytes, IEEE 754
     - binary
     - 8 bytes, the same bits
   * - 6
     - timestamp
     - 8 bytes, signed microseconds from 1970-01-01
     - binary
     - 8 bytes: the value minus 946,684,800,000,000 (microseconds from 2000-01-01), modulo 2^64
   * - 7
     - string
     - UTF-8 bytes, int32 offsets
     - text or binary
     - the bytes as given, 0 to 4096

Arrow values are little-endian. Everything on the wire is big-endian. Decimal text has a leading ``-`` for
negative values and no leading zeros or padding (zero is ``0``, int32 -2147483648 is 11 bytes). Format code 0
is text and 1 is binary, as in the protocol.

Ingress framing
---------------

A batch is a descriptor beat followed by the column buffers, and ``arrow_tlast`` marks its last beat. The
descriptor beat holds:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - row count R, 0 to 128
   * - 8
     - end of result set
   * - 15:9
     - reserved, ignored
   * - 20:16
     - column count, must equal the configured column count
   * - 31:21
     - reserved, ignored
   * - 32 + c
     - column c has a validity bitmap (c = 0 to 15)
   * - 63:48
     - reserved, ignored
   * - 64 + 16c + 15 : 64 + 16c
     - length in bytes of column c's value buffer (fixed width) or byte buffer (string)
   * - 511:320
     - reserved, ignored

Flags and lengths of columns at and above the column count are ignored.
When R is 0, the batch is the descriptor beat alone. Otherwise the buffers of columns 0, 1 and so on follow
in Arrow order, each padded with zeros to a whole number of 64-byte beats:

* the validity bitmap, when the descriptor says so: bit r of byte r/8 is 1 when row r is valid (one beat);
* for a fixed-width column, the values: R times the width (4 in the table above for int32) bytes;
* for a string column, the offsets: R + 1 int32 values, the first 0 and none smaller than the one before,
  then the bytes: as many as the last offset.

A column without a validity bitmap has every row valid. A NULL string may own bytes in the byte buffer (its
offsets differ), and those bytes are skipped. The rows of a batch follow the rows of the batch before it in
the same result set.

Staging capacity
~~~~~~~~~~~~~~~~

A batch must fit one staging half. It fits when all three of these hold:

* fixed-width words: columns are taken in order with a cursor starting at 0. Column c starts at the first
  word index at or above the cursor that equals c modulo 4, and takes ceil(R x width / 8) words; the cursor
  moves to its end. The final cursor is at most 512.
* string words: each string column takes ceil(length / 8) words, starting where the last ended. The total is
  at most 512 (4096 bytes).
* offset words: each string column takes ceil(R / 4) words. The total is at most 64.

For example, 112 rows of the workload row below (int32, int32, int16, int64, float64, timestamp and two
strings) take 481 fixed-width words and 56 offset words, so the string bytes may take up to 4096 bytes. With
two string columns a batch holds at most 128 rows, and with four at most 64.

Errors
~~~~~~

A batch with any of the faults below has its rows dropped, and the fault sets its sticky bit in ``ERRORS``.
Its end-of-result-set flag still acts once the descriptor has been read.

.. list-table::
   :header-rows: 1

   * - bit
     - fault
   * - DESCRIPTOR
     - R over 128, a column count that differs from the configuration, or a fixed-width length that is not R
       times the width
   * - CAPACITY
     - the batch does not fit a staging half
   * - FRAMING
     - ``arrow_tlast`` on a beat before the last that the descriptor gives, or missing on that beat
   * - OFFSETS
     - a first offset that is not 0, an offset smaller than the one before, or a last offset that differs from
       the descriptor's length

After ``arrow_tlast`` arrives early, the next beat is a descriptor. When it is missing on the expected last
beat, the following beats are accepted and dropped up to and including the next beat with ``arrow_tlast``.
When the descriptor itself is faulty, the beats up to ``arrow_tlast`` are dropped too. When R is 0, no
offsets are sent, so a string column's length is checked only against the staging capacity.

A faulty descriptor sets one bit, DESCRIPTOR ahead of CAPACITY ahead of FRAMING, and the beats up to
``arrow_tlast`` are then dropped unchecked. A batch whose descriptor passes can set both OFFSETS and a later
FRAMING.

Rate
~~~~

A descriptor beat takes three cycles, and a beat of fixed-width values or string bytes takes two cycles, or
one when it carries at most four words of its buffer, because a staging half is written 256 bits a cycle. A
beat of validity takes one cycle, or two when R is over 64. A beat of offsets takes one cycle, and the offset engine then takes one cycle for each four end
offsets of the beat (one to five) while the following beats go on. Up to two beats of offsets wait for the
engine, and a further beat of offsets waits until the engine is free. A skid buffer of two beats sits in
front of ingest, so ``arrow_tready`` falls one beat after the core stops taking beats. ``arrow_tready`` stays
low while both staging halves are taken, and at the start of a result set while a commit waits at the core
for the boundary between result sets (below). A half is taken from its descriptor until field fetch has read
it and the string reads have reached its batch.

A beat of string bytes waits only while the string bytes of the last batch with rows before it in the same
half have not all been read, and only when it would come within 16 words (128 bytes) of them in the half's
4096-byte string space. It then waits until they have all been read. A batch's strings start just after
those of the batch before it in the half and run on around the space, so this happens only when the two
batches' string words come to more than 496 together, and then only to the beats past that point. Words are
counted in steps of four from the start of each string column, so the last beat of a column can wait up to
three words early.

Egress format
-------------

Rows
~~~~

Each row is one DataRow message: the byte ``D`` (0x44), an Int32 length that counts itself and the rest, an
Int16 column count, and for each column an Int32 value length followed by the value bytes. A NULL has the
length -1 and no bytes. The message is therefore 7 + sum(4 + value length) bytes, with NULL values counting
0.

Packets
~~~~~~~

Rows are packed into packets. A packet is an 8-byte header followed by whole rows:

.. list-table::
   :header-rows: 1

   * - bytes
     - field
   * - 0 to 3
     - Int32 byte count of the packet, header included
   * - 4 to 5
     - Int16 row count
   * - 6 to 7
     - Int16 sequence number: 0 for the first packet after a core reset, then one more for each packet,
       modulo 65536

A packet holds at least one row, and at most the configured packet size in bytes, header included. A row
that does not fit even an empty packet goes alone into a packet of its own, which can reach 8 KB. A packet
closes:

* before a row that would take it past the packet size;
* after the last row of a batch that ends its result set (a packet never holds rows of two result sets);
* after the last row of a batch when the first row of the next batch has not reached the length stage
  within 64 cycles. Whether this happens depends on timing. It can only end a packet early, never make one
  too large.

A result set with no rows sends no packet.

Each packet is one frame on the egress: beat 0 holds bytes 0 to 31, ``row_tlast`` is 1 on the last beat,
and ``row_tkeep`` on that beat has its low (byte count modulo 32) bits set, or all 32 when the count is a
multiple of 32.

Configuration
-------------

Registers
~~~~~~~~~

Registers are 32 bits wide at word addresses. Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``INFO``
     - RO
     - 0x0001_0N00
     - 15:8 formatter lanes (N, the parameter ``LANES``); 23:16 version (1)
   * - 0x004
     - ``CONTROL``
     - WO
     - 0
     - 0 ``COMMIT``: writing 1 starts a commit; reads 0
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - 0 ``COMMIT_BUSY``; 1 ``COMMIT_QUEUED``; 2 ``COMMIT_REFUSED``
   * - 0x00C
     - ``ERRORS``
     - W1C
     - 0
     - 0 ``DESCRIPTOR``; 1 ``CAPACITY``; 2 ``FRAMING``; 3 ``OFFSETS``
   * - 0x010
     - ``COLUMNS``
     - RW
     - 1
     - 4:0 column count
   * - 0x014
     - ``PACKET_SIZE``
     - RW
     - 8192
     - 13:0 packet size in bytes
   * - 0x040 + 4c
     - ``COLUMN_c`` (c = 0 to 15)
     - RW
     - 0x2
     - 2:0 type code; 8 format code
   * - 0x080
     - ``ROWS_SENT``
     - RO
     - 0
     - rows placed in packets since the core reset, modulo 2^32
   * - 0x084
     - ``PACKETS_SENT``
     - RO
     - 0
     - packets closed since the core reset, modulo 2^32
   * - 0x088
     - ``BATCHES_DROPPED``
     - RO
     - 0
     - batches whose rows were dropped since the core reset, modulo 2^32

The slave answers every transfer with no wait state. A transfer to an address that is not listed, or with
``ahb_hsize`` other than 2 (32 bits), gets the two-cycle ERROR response and changes nothing. A write to a
read-only register is ignored with an OKAY response. ``ahb_hreadyout`` is 1 during ``hresetn`` and at every
other time except the first cycle of an ERROR response.

The three counters and the ``ERRORS`` bits come from the core through a handshake. They follow the core
within at most 9 core cycles and 13 hclk cycles. A fault sets its ``ERRORS`` bit once that handshake has
carried it; writing 1 to the bit clears it, and a fault carried in the same cycle as the write leaves the bit
set.

Commit
~~~~~~

The column registers, ``COLUMNS`` and ``PACKET_SIZE`` take effect only through a commit. Writing 1 to
``COMMIT`` checks the registers as they are in that cycle. The set is refused, with ``COMMIT_REFUSED`` set and
nothing else changed, when the column count is 0 or over 16, the packet size is under 256 or over 8192, or a
column below the column count has format 0 (text) and type int64, float32, float64 or timestamp. Otherwise
``COMMIT_REFUSED`` clears, the set is copied into the commit register and ``COMMIT_BUSY`` is 1 until the core
has taken the copy.

The core takes a commit only between result sets: before the first descriptor after a core reset, or after
the descriptor of a batch that ends its result set. Each batch keeps the configuration that was in force when
its descriptor was read, so rows already in the pipeline are not affected. Software must wait for
``COMMIT_BUSY`` to fall before it lets the query engine send the first beat of the result set that the commit
is for. While a commit waits at the core for the boundary between result sets, the core does not accept the
descriptor that starts the next result set. A result set starts when the ingress accepts its first
descriptor, and a commit that reaches the core in that same cycle applies to the new result set.

Where requests meet:

* Register writes while ``COMMIT_BUSY`` is 1 change the registers but not the commit under way.
* A write of 1 to ``COMMIT`` while ``COMMIT_BUSY`` is 1 sets ``COMMIT_QUEUED``. When the commit under way
  ends, the queued commit starts with the registers as they are then, is checked, and clears
  ``COMMIT_QUEUED``. Further commit writes while one is queued change nothing.
* A commit while a result set runs takes effect at the end of that result set.
* Reads return the registers as they are in the data phase.

The core's own fetch of the commit register after a core reset does not show in ``STATUS``.

Resets
------

Each reset has a minimum length:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum
     - why
   * - ``core_rst_n`` alone
     - 4 core_clk cycles
     - two cycles for the reset synchronizer to assert its output and one edge to clear every flop behind
       it, with one cycle of margin
   * - ``hresetn`` alone
     - 2 hclk cycles
     - one hclk edge clears the hclk domain; the second is the AHB convention
   * - both, as at power-up
     - ``hresetn`` low for 4 hclk cycles while ``core_rst_n`` is low
     - the hclk side must see the core in reset through its two-stage synchronizer before it restores the
       commit register

While ``core_rst_n`` is low, ``arrow_tready`` and ``row_tvalid`` are 0 from the moment it falls, so no beat is
transferred in the cycle where the reset arrives. By the end of a core reset of the minimum length
``row_tlast`` is 0 too, and it stays 0 until the egress presents a beat. While ``hresetn`` is low no AHB transfer is taken, and
``ahb_hreadyout`` is 1 with an OKAY response. An AHB transfer whose address phase is in the first hclk cycle
after ``hresetn`` rises is taken normally.

A reset of the core alone:

* drops the batches in staging and the packet being filled or sent. A frame cut by the reset is abandoned:
  the NIC resets the TCP engine's receiver with ``core_rst_n``;
* requires the query engine to restart too: the NIC resets the engine's sender with ``core_rst_n``, and the
  first beat after the reset is a descriptor;
* clears the packet sequence number and the three counters;
* leaves the hclk registers as they are. The core asks the hclk side for the commit register again, and does
  not accept a descriptor until it has it, at most 5 core cycles and 11 hclk cycles after the reset ends. The
  core then runs on the last set that passed a commit, or on the defaults if none did since the last reset of
  both domains.

A reset of the hclk side alone:

* restores every register to its reset value and ends any queued commit. The three counters read 0 until
  the core's next update, and then count from the last core reset;
* leaves the commit register as it is, and the core keeps its configuration and finishes its work;
* may cut a commit that is under way. The core then either has the new set or the one before, never a
  mixture, and software should commit again.

A reset of both restores the commit register to the defaults (one int32 column in text format, 8192-byte
packets).

The hclk side learns of a core reset through a synchronizer, up to 5 hclk cycles (12.5 ns) after
``core_rst_n`` rises. An ``hresetn`` that falls within 12.5 ns after ``core_rst_n`` rises can therefore be
taken as a reset of both, and the core then runs on either the last committed set or the defaults. Software
that needs the committed set after such a pair of resets must commit again. From 12.5 ns on, the reset is a
reset of the hclk side alone.

Throughput
----------

The encoder accepts one field a formatter lane a cycle and sends up to 32 bytes a cycle, whichever binds.
The figures and goals below are set at LANES = 4. The lane counts 3 and 5 are specified for function alone.
A string takes one lane slot for its length and first 12 bytes and one for each further 16 bytes.

The string bytes of each string column are read in order, 8 bytes at a time, into a queue of its own of 16,
8 or 4 words for up to four, eight or sixteen string columns. A word is read once however many strings it
holds. The four string banks of a half give up to four words a cycle to at most two queues, and a slot takes
its bytes as soon as they have landed, so several strings of any length can start in a cycle. The bytes that
a NULL string owns are read with the rest of its column unless the lanes have passed them first, and they are
never sent. A column's strings pass through its own queue alone, so rows whose long strings lie in one
column, or in more than eight columns of four queue words each, run below the requirement. Over at least 40
full packets, with every column a string column and the egress always ready, such rows read 84 for one
column of 64-byte strings (64 rows a batch), 71 for one column of 4,096-byte strings (one row a batch), 78
for four columns of 1,024-byte strings (one row a batch), 42 for eight columns of 256-byte strings (two rows
a batch), 66 to 67 for eight columns with 64-byte strings in column 0 and 0 to 4 bytes in the others (16
rows a batch), and 22 for nine columns with 64-byte strings in column 0 and the other eight empty (16 rows
a batch). These are the figures of ``make shape-rates`` at seeds 1 to 8 at commit ad1c6f3 (run record
Sustained rates of the long-string shapes).

End offsets pass through the offset memory of a half as their low 12 bits, five to a word, once when ingest
writes them and once when field fetch reads them. Fetch reads a word that two string columns share once for
each, and every column's first word in a batch's first row. Rows of eight string columns of 0 to 4 bytes
(10% NULL) in batches of 16 to 32 rows then allow 96.0% of four fields a cycle, against 82.5 with the 16-bit
end offsets of release 1.0, four to a word and every column from a new word (plan, section Rates of the
specified memories). That bound counts ceil(S x R / 5) reads at fetch for S string columns of R rows, fewer
than fetch makes, so it is high for the present RTL. The rate required of every row shape is 95. Rows of
four strings of 17 to 64 bytes in batches of 8 to 16 rows have a bound of 96.9, with 2% between the staging
halves and the egress.

The testbench measures, against four fields or 32 bytes a cycle and over at least 40 full packets, at seed 1
(seeds 1 to 64 in parentheses): 98 for the workload row in batches of 64 to 112 rows (97 to 99), 93 for rows
of four strings of 0 to 8 bytes and four int32 columns in batches of 32 to 64 rows (91 to 93), 71 for rows of
eight strings of 0 to 4 bytes in batches of 16 to 32 rows (71 to 74), 96 for rows of four strings of 9 to 16
bytes in batches of 32 to 64 rows (94 to 96) and 93 for rows of four strings of 17 to 64 bytes in batches of
8 to 16 rows (91 to 93). These are the figures of the RTL of commit ad1c6f3, seed 1 from the sign-off's
bench group and seeds 1 to 64 from ``make workload-seeds`` (run record Sustained rates of the long-string
shapes, section Seeds 1 to 64). String rows, short strings and long strings stay below the requirement at
every seed, and medium strings at seed 14. Short strings lose their cycles
ahead of the string queues, in the offset reads of fetch and in the hand-over of each half.

At 256-byte packets the project's bench measures, in beats a cycle with each packet's partial last beat
counted as a beat, 99 for rows of eight int32 columns, 95 for the workload row and 100 for rows of sixteen
int64 columns of one row a packet, at seed 1 and commit ad1c6f3.

Between packets the egress loses no cycle when the next packet has closed. A packet's header beat leaves at
most 7 cycles after its last segment enters the packer, when ``row_tready`` is 1.
