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
     - a string column's word j holds the end offsets of rows 4j to 4j+3, row 4j+i in bits 16i+15:16i.
       An end offset is the string-space byte address just past the row's string
   * - validity
     - one 64x64 for both halves
     - column c, rows 64k to 64k+63 at address 32h + 2c + k, row r in bit r mod 64

A column's start in each space follows the capacity rule of the interface document, except that a batch's
first string column starts at the word after the last batch's strings in the same half, and the string
space runs on around its 512 words. The string of row r of a string column runs from the end offset of row
r-1 (for row 0, the column's ``string_base``) to the end offset of row r, whatever the row's validity. Byte
addresses and end offsets count on past 4095, up to 8191, and only their low 12 bits address the banks. Four consecutive words of either space always lie in four different
banks, so one read of four consecutive words is always possible.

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
