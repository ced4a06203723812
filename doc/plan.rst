Row encoder plan
================

The row encoder turns Arrow record batches from the query engine into PostgreSQL DataRow messages, packs the
rows into packets of up to 8 KB and streams them to the TCP offload engine. One block serves one 200G port,
and the NIC places it twice. It is built flat in ASAP7 at 1.0625 GHz (941 ps) on ``core_clk``, with an
AHB-Lite register slave on the 400 MHz ``hclk``. What the ports and registers do is specified in the interface
document. The units and their streams are in the units document.

Sizes and rates
---------------

* Egress: 32 bytes a cycle is 34.0 GB/s, or 272 Gb/s at 1.0625 GHz, so the block runs ahead of its 200G port.
* Ingress: the fixed-width and string banks of a half are written 256 bits a cycle, so a 512-bit beat takes
  two cycles. The offset memory takes one 64-bit word of four end offsets a cycle and the validity memory
  one word a cycle, each beside the bank writes.
* Formatter lanes: one field a lane a cycle. The workload row needs 8.65 lane slots (8 fields plus the
  further chunks of the 0 to 32 byte string) and about 96 wire bytes with 10% NULLs. With four lanes the
  lanes need 2.16 cycles a row against 3.0 cycles for the egress, so the egress binds with a margin of about
  28%. With three lanes the lanes need 2.88 cycles a row, a margin of 4%.
* Field fetch: four fixed-width words a cycle from the four banks, one offset word a cycle (four rows of one
  string column) and one validity word a cycle (16 rows of one column). End offsets are read by a walker of
  their own in the order the fields use them, ahead of the fields by up to eight words.
* String bytes: four 8-byte words a cycle from the four string banks of a half, each at its own address. A
  string of 1 to 8 bytes takes one word, or two when it crosses a word boundary (1.44 on average for 1 to 8
  bytes), so several start in a cycle. Longer strings take 32-byte reads, one new string a cycle.

* Staging: a half holds 4 KB of fixed-width values, 4 KB of string bytes and 256 string end offsets. 112
  workload rows take 481 of 512 fixed-width words and 56 of 64 offset words.
* Packet buffers: 256 words of 32 bytes a buffer, two buffers.

Section Rates of the specified memories gives what each part allows for the five row shapes that the
testbench measures.

Rates of the specified memories
-------------------------------

The requirement is four fields or 32 output bytes a cycle, whichever binds, and the testbench measures it as
floor(100 x max(fields / LANES, egress bytes / 32) / cycles), counting the cycles from the first to the last
egress beat and the packet headers as egress bytes. Here we derive what each part allows for five row shapes
when it runs at the rate of its memories and ports under ideal control, and what the whole pipeline then
allows with the two staging halves handed over whole (ping-pong). A limit of the present fetch or dispatch
does not enter. The figures come from ``scripts/rate_bounds.py --packed-offsets --sensitivity`` at commit
1437cf2, which holds end offsets as 12 bits, five to a word (20,000 batches a shape from fixed seeds, and
200 sets of the testbench's length). The script fails when its own checks or a measured figure above the
model disagree with it. The run is recorded in ``runs/rate_bounds.rst``.

.. list-table:: Row shapes
   :header-rows: 1

   * - shape
     - columns
     - NULLs
     - rows a batch
   * - workload
     - int32 text, int32 binary, int16 text, int64, float64, timestamp, string of 0 to 32 bytes, string of 0
       to 8 bytes
     - 10%, every column with a bitmap
     - 64 to 112
   * - string rows
     - four strings of 0 to 8 bytes, four int32 binary
     - 10%, half of them owning bytes
     - 32 to 64
   * - short strings
     - eight strings of 0 to 4 bytes
     - 10%, half of them owning bytes
     - 16 to 32
   * - medium strings
     - four strings of 9 to 16 bytes
     - none, no bitmaps
     - 32 to 64
   * - long strings
     - four strings of 17 to 64 bytes
     - none, no bitmaps
     - 8 to 16

The model takes these parts:

* Ingest takes one 512-bit beat a cycle. A batch is a descriptor beat and each column's buffers in Arrow
  order, every buffer padded to whole beats. A beat goes to the queue of its memory, which holds two beats,
  and is written from the next cycle. The fixed-width and string banks of a half take four words a cycle,
  the offset memory of a half one word of five end offsets, and the validity memory, shared by the halves,
  one word.
* A half belongs to ingest from its descriptor until its last write, then to fetch until three cycles after
  its last read address, when it takes a new descriptor. A row can only be fetched once its batch is in,
  because the last column comes last.
* Fetch reads four fixed-width words, four string words, one offset word and one validity word a cycle. A
  batch takes the read count of its busiest memory.
* Eight groups of four fields may wait ahead of the lanes, which take four slots a cycle. A string takes one
  slot up to 12 bytes and one more for each further 16. The two 8 KB packet buffers let one packet fill
  while the other drains.
* End offsets are held as their low 12 bits, five to a word, and consecutive string columns share words, as
  this release stores them (section String fetch). Release 1.0 holds four 16-bit
  end offsets a word and starts each column on a word, which the second table below shows.

With I the ingest window of a batch (descriptor to last write), F its fetch reads and w the wait of fetch
before a batch, fetch of batch n + 1 waits for the other half to be released by batch n - 1, written again
and handed over, so w(n + 1) = max(0, I(n + 1) + 2 - F(n) - w(n)). The 2 is the read latency less the cycle
in which fetch would start anyway.

.. list-table:: Cycles a row, and the percentage of the requirement that the part alone allows
   :header-rows: 1

   * - part
     - workload
     - string rows
     - short strings
     - medium strings
     - long strings
   * - requirement
     - 2.997
     - 2.121
     - 2.000
     - 2.284
     - 5.785
   * - ingest, bus beats
     - 1.094 (274)
     - 1.050 (202)
     - 1.415 (141)
     - 1.139 (200)
     - 3.147 (184)
   * - ingest, busiest memory
     - 1.090 (275)
     - 0.809 (262)
     - 1.618 (124)
     - 1.603 (142)
     - 5.223 (111)
   * - ingest window, descriptor to last write
     - 1.897 (158)
     - 1.363 (156)
     - 1.782 (112)
     - 1.785 (128)
     - 5.482 (106)
   * - fetch, busiest memory
     - 1.090 (275)
     - 0.809 (262)
     - 1.618 (124)
     - 1.579 (145)
     - 5.129 (113)
   * - staging halves, handed over whole
     - 1.572 (191)
     - 1.170 (181)
     - 1.871 (107)
     - 1.853 (123)
     - 5.896 (98)
   * - lanes
     - 2.163 (139)
     - 2.000 (106)
     - 2.000 (100)
     - 1.500 (152)
     - 3.249 (178)
   * - egress
     - 3.002 (100)
     - 2.125 (100)
     - 1.673 (120)
     - 2.288 (100)
     - 5.796 (100)
   * - whole pipeline, steady state
     - 99.8
     - 99.8
     - 96.0
     - 99.8
     - 96.9
   * - binding part
     - egress
     - egress
     - lanes
     - egress
     - staging halves
   * - next part and its margin
     - lanes, 39%
     - lanes, 6%
     - staging halves, 7%
     - staging halves, 23%
     - egress, 2%
   * - sets of the testbench's length, mean (range)
     - 99.0 (99 to 99)
     - 99.0 (99 to 99)
     - 100.7 (96 to 104)
     - 99.0 (97 to 99)
     - 96.5 (89 to 99)

Every shape's bound is at or above the requirement of 95. The egress binds the workload, string rows and
medium strings, the lanes bind short strings, and the staging halves bind long strings.

The busiest ingest memory is the fixed-width banks for the workload, the offset memory for string rows and
short strings, and the string banks for the medium and long strings. Per batch, ingest pays the descriptor
beat, a validity beat for every column with a bitmap, and the padding of every buffer to whole beats (3 to
14 beats a batch). The egress pays the 8-byte header and about half a beat on every packet, 0.3% in all.

* Workload: 95.8 wire bytes and 8.65 lane slots a row, so the egress binds at 3.00 cycles a row. The lanes
  have 39% margin and the halves 91%, so the hand-over never shows.
* String rows: 67.8 wire bytes and 8 slots a row. The egress binds, and the lanes are only 6% ahead of it,
  but fetch runs more than twice as fast as either, so its waits at the hand-over are absorbed downstream.
* Medium strings: 73 wire bytes and 6 slots a row. The string banks need 1.60 cycles a row at ingest and
  1.58 at fetch. Fetch waits 9.9 cycles a batch for ingest, and the halves still have 23% over the egress,
  which binds.
* Long strings: 185 wire bytes and 13 slots a row. The string banks take 162 bytes a row at 32 a cycle, once
  at ingest and once at fetch, within 14% of the egress. With batches of 8 to 16 rows the fixed costs weigh,
  the halves allow 98 and the egress is 2% behind them, and together they allow 96.9. This is above 95
  with little to spare, and a set of the testbench's length ranges from 89 to 99 even under ideal control,
  so a single seed can read under 95. The model frees a whole half three cycles after fetch's last read.
  The string fetch keeps the ring placement of the string space so that this holds unless two batches'
  strings pass 512 words together, which the model does not count. The design review (W7) estimated about
  91 to 93 for a half held until its queues had read it. That figure is not reproduced, since the model
  that gave it was not kept.

Short strings
~~~~~~~~~~~~~

A row has eight fields, eight slots and 53.4 wire bytes, so the fields bind at 2.00 cycles a row and the
egress would need 1.67.

#. Every end offset passes the offset memory of a half twice, once when ingest writes it and once when fetch
   reads it. Held as 12 bits, five share a word, so a batch of R rows takes ceil(8R / 5) words, 1.62 cycles
   a row each way against the lanes' 2.00. No other memory comes near (string words 0.53 cycles a row,
   validity 0.33).
#. The ingest window is 1.78 cycles a row, against 1.42 for the bus beats and 1.62 for the offset words,
   and the halves handed over whole allow 1.871 cycles a row, 7% ahead of the lanes.
#. Fetch still waits for ingest at some hand-overs, 3.4 cycles a batch on average, mostly where a larger
   batch follows a smaller one. The eight groups of fields ahead of the lanes hold four rows of this shape,
   about eight cycles of lane work, and they do not cover every wait. The pipeline therefore allows 96.0%
   in steady state, which the testbench's rounding down reads as 95. With 32 groups ahead of the lanes it
   reaches 100.
#. Sets of the testbench's length read 96 to 104 (100.7 on average). They can pass 100 because the first
   packet is filled before the first egress beat.

The earlier plan held end offsets as 16 bits, four to a word. The offset memory then passed 2.00 cycles a
row each way, exactly what the lanes need, so every cycle that fetch lost at a hand-over was lost at the
egress, and the bound was 87.0 (``--packed-offsets --offset-bits 16``, which repeats the figures of commit
70f3215). That bound followed from the width of an end offset and not from the memories, because only the
low 12 bits of an end offset address a half's 4 KB string space. The requirement for this shape is therefore
95, as the locked goal gives it. With end offsets as release 1.0 holds them, four to a word and each column
from a new word, the bound is 82.5 (``--column-offsets --offset-bits 16``). The margin over 95 is small. A
half that is free six cycles after its last read address instead of three takes the bound to 94, and batches
that alternate 16 and 32 rows give 82.1 (``scripts/review_rates.py``). Only a random mix of 16 to 32 rows is
the requirement's shape.

.. list-table:: Steady-state figure with one assumption changed (the same run, 5,000 batches a shape)
   :header-rows: 1

   * - change
     - workload
     - string rows
     - short strings
     - medium strings
     - long strings
   * - none
     - 99
     - 99
     - 95
     - 99
     - 96
   * - half free 1 cycle after its last read address
     - 99
     - 99
     - 96
     - 99
     - 97
   * - half free 6 cycles after its last read address
     - 99
     - 99
     - 94
     - 99
     - 95
   * - 32 groups of fields ahead of the lanes
     - 99
     - 99
     - 100
     - 99
     - 96
   * - ingest queue of 8 beats a memory
     - 99
     - 99
     - 95
     - 99
     - 97
   * - largest batches only
     - 99
     - 99
     - 100
     - 99
     - 99
   * - end offsets of 16 bits, four to a word, packed
     - 99
     - 99
     - 86
     - 99
     - 96
   * - end offsets of 16 bits, four to a word, each column from a new word (release 1.0)
     - 99
     - 99
     - 82
     - 99
     - 96

The batch size matters most, through the hand-over paid once a batch, and then the latency of the
hand-over. For short strings the format of the end offsets comes next. The model allows at least what the
testbench measures on release 1.0 at seed 1 for every shape (workload 98 against 99, string rows 95 against
99, short strings 76 against 96, medium strings 64 against 99, long strings 62 against 96), and the script
fails where it would not.

The model leaves out the limits of the present design, the early packet close after 64 cycles without the
next batch's first row, result-set boundaries, ingress gaps, egress back-pressure, the latency of the lanes
and the packer, and the skipping of the bytes that NULL strings own. None of these can raise a bound.

String fetch
------------

Release 1.0 read a short string as the one or two words that hold it, each string on its own, and a longer
string as 32-byte reads, one start a cycle. Short strings of eight columns then contended for the four
string banks (each string takes 1.2 words on average, and a word that holds several strings was read once
for each), and rows of strings of 9 bytes or more started one string a cycle. This release reads the bytes
of each string column once, in order, into a queue of its own in dispatch, and the lanes take their bytes
from the queue words. The units document gives the scheme as built (section String reads), the design
review the cases that the scheme was worked through in two passes before the RTL (section String fetch of
the next release), and the run record String fetch in the RTL its figures. The main choices are these:

* The bytes of string column q of a batch are contiguous in the string space and are sent in row order, so
  queue q is filled by plain sequential word reads and emptied at its head. A word is read once however
  many strings it holds, so eight columns of 0 to 4-byte strings need about 2.3 word reads a row against the
  eight that two cycles a row allow.
* Dispatch holds 64 queue words in 16 groups of four, one word a bank. Each string column has a queue of
  16 words with up to four string columns, 8 with up to eight and 4 above, and a word lies in the queue
  word given by its own index. Long strings pass through their column's queue. There is no stream queue.
* Two queues are granted reads a cycle, fewest held words first, from an order registered two cycles
  before. A request that has waited 8 cycles goes first, and the first queue gets its whole request, so no
  request waits more than 26 cycles. Consecutive words lie in different banks, so the first queue is never
  refused.
* The string banks have no channel register, so a word granted in cycle t lands in t + 2.
* The slot builder cuts fields into slots ahead of the lanes into a ring of 16 slot records. A string of 1
  to 12 bytes goes out in its first slot and longer strings in further slots of 16 bytes, as before. Each
  lane picks its slot's three words from the 16 groups and aligns the bytes, so the slot record is unchanged.
* A NULL's bytes pass through the queue and are passed over by its slot. The words that a deal passes are
  freed in the next cycle, and a passed word still in flight is dropped when it lands.
* End offsets are held as their low 12 bits, five to a word, and consecutive string columns share words of
  the offset memory, so that a batch takes ceil(S x R / 5) words for S string columns of R rows, not
  S x ceil(R / 4) as in release 1.0. Ingest records the row where a string column reaches 4,096 bytes, since
  the low 12 bits of its end there equal those of its start.
* Fetch releases a half after its last field, once the queues have taken the batch's record. The string
  space keeps release 1.0's ring placement, and a new batch's string bytes wait only where they come within
  16 words of the earlier batch's strings in the half, until those have all been granted.

The queue depth follows from the read latency. A word granted in cycle t lands in t + 2, and a slot that
needs it can be dealt in t + 2. The words that the deal passes are open to grants in the next cycle. A queue
word therefore turns over in three cycles at best, so a column that carries r words a cycle needs more than
3r words. The order is taken two cycles before, so a queue that had no free word then waits two cycles more.
A long string sent at 32 bytes a cycle carries four words a cycle and needs more than 12 words even at
best, so only the 16-word queues of four string columns or fewer come near, and they too fall short. At
commit b50429e the ``string_fetch`` cases of design review V1 read 87 for one column of 64-byte strings and
77 for one of 4,096 bytes, and with more string columns 48 for eight columns of 256 bytes and 28 for nine
columns of 64 bytes.

A half is ingested whole before fetch reads it, so the hand-over is not hidden by an ingest that runs ahead
of the egress on average: the ingest and fetch of one batch, with the release, must take no longer than the
egress of that batch and the one before it. Section Rates of the specified memories gives what this allows
for each row shape. With end offsets five to a word every shape's bound is at or above the requirement.

Over at least 40 full packets the RTL reads 94 to 96 for medium strings, 91 to 93 for long strings and 71
to 74 for short strings at seeds 1 to 64 (interface, section Throughput; run record Sustained rates of the
long-string shapes). Release 1.0 read 64, 62 and 76 over the shorter window of its time. Short strings
lose their cycles ahead of the queues, in fetch's offset reads and in the hand-over of each half (run
record String fetch in the RTL).

Registers and size
~~~~~~~~~~~~~~~~~~

The cells by unit below come from ``make synth units-synth`` with the unit borders kept and optimised
across, at commit ef58162, against release 1.0 (section Synthesis by unit). The run record String fetch in
the RTL gives them and the figures of each commit.

.. list-table::
   :header-rows: 1

   * - unit
     - cells, release 1.0
     - flops, release 1.0
     - cells, ef58162
     - flops, ef58162
   * - dispatch
     - 24,492
     - 5,716
     - 50,869
     - 10,640
   * - fetch
     - 21,125
     - 4,294
     - 22,278
     - 4,522
   * - ingest
     - 12,111
     - 4,025
     - 12,847
     - 4,249
   * - staging
     - 3,186
     - 1,268
     - 2,049
     - 738
   * - packer
     - 9,849
     - 1,323
     - 8,141
     - 587
   * - packet
     - 5,425
     - 1,952
     - 4,398
     - 1,428
   * - whole block
     - 104,878
     - 25,442
     - 128,483
     - 29,032

The block is 23,605 cells over release 1.0, and dispatch alone grows by 26,377. What the cells buy:

* The 64 queue words (4,096 flops) and each lane's selection of its three words from the 16 groups with its
  byte alignment. Cutting these two parts from a scratch copy at commit 0fd7803 took the block from 134,690
  to 115,909 cells, so together they cost about 18,800 cells.
* The slot ring of 16 records, the two field groups ahead of it and the queue control, which take most of
  the rest of dispatch's growth. The registered deal of the second round adds 178 flops in dispatch.
* The packed end offsets, about 2,800 cells in ingest and fetch.

Against this, staging gave back 1,142 cells with the string banks' channel registers and the 32-byte read
path, and the packer and the packet buffers gave back 2,735 cells and 1,260 flops with the registers taken
out of them.
Fetch did not change in the second round, so its 430 cells of change there are the spread of synthesis,
and the other small changes are of the same order. The synthesis with each unit inside fixed ports gives
130,730 cells. We did not trace why the whole block of commit 7daa51c takes 128,091 cells in the run by
unit against 132,903 for commit e21efd8 in the first round.

The reviewed scheme was estimated at about 56,000 cells and 9,100 flops, three fifths of it in head windows
and their select, and with a stream queue of 24 words. Neither the head windows nor the stream queue was
built, so that estimate no longer applies. Synthesis misses the 941 ps clock at every commit of the string
fetch, by 257 ps at ef58162 by the layout estimate and by 405 ps at the unit borders, where the grant paths
from a queue head to its fill word are the worst of the block. Placement, routing and the sign-off have not
yet run on this RTL.

Area budget
-----------

The RTL of release 1.0 synthesizes to 104,878 cells with 25,442 flops and 26,433.1 um2, against the 48,000
instances that the hand-off estimated. The routed layout holds 132,501 standard cells besides fill, taps and
the 23 macros. This note breaks both figures down by unit and by cause, so that the next freeze can give back
what the function does not need. No RTL was changed for it.

This section stays the record of release 1.0. The cells by unit of the present RTL, 128,483 cells with
29,032 flops at commit ef58162, are in section String fetch (Registers and size), and they replace the
estimate of about 56,000 cells for the string scheme that this section quotes.

The figures come from two generated files, ``doc/area_units.rst`` and ``doc/area_layout.rst``, which hold
the full tables:

* the area by unit (generated by ``scripts/unit_area.py``) from a synthesis of release 1.0 with the unit
  borders kept (``build/units/across``)
* the cells that the layout adds (generated by ``scripts/layout_cells.py``) from the stage layouts and the
  routed netlist of release 1.0 (the build of commit f617732)

``make units-synth area-tables`` repeats both. The unit script exits with an
error when its totals miss those of the flat run. It was seen to fail on a wrong expected flop count and on a
cell missing from the libraries. The layout script exits with an error when the cells of the stages don't add
up or an inserted cell is of no known kind. It was seen to fail when given the netlist of the fixed-port run
in place of the synthesized one.

Synthesis by unit
~~~~~~~~~~~~~~~~~

The flat netlist names every flop by its unit, but 81,811 of its cells carry no unit. We therefore ran
synthesis again with the same libraries, cell bans, constraints and register settings, keeping every module
but optimising across the borders and then sorting the cells into the modules. That run gives exactly the
flat totals: 104,878 cells, 25,442 flops and 26,433.071 um2, the same flop names and the same count of each
library cell. Its flat netlist with unit paths is what the table reads.

A second run that builds each unit inside fixed ports (``build/units/in_place``) gives 106,670 cells, 25,550
flops and 26,488.3 um2, so 1,792 cells, 108 flops and 55 um2 more than the flat run, and misses the clock by
37 ps in its estimate. The extra flops are bits that no other unit reads, which only the optimisation across
the borders can drop: ``row_last`` in the dispatch queue entries and lanes (37), the top bits of length's
``out_field`` (36) and of ingest's ``column_fixed_base`` (32), and one bit each of three ingest cursors. The flat run already leaves
them out. The borders themselves cost little, so the unit split below holds for either run.

.. list-table:: Cells by unit, synthesis with the unit borders kept (``build/units/across``)
   :header-rows: 1

   * - unit
     - cells
     - flops
     - macros
     - area (um2)
     - of it macros (um2)
   * - ingest
     - 12,111
     - 4,025
     - 0
     - 1,991.8
     - 0
   * - staging, with its SRAM wrappers
     - 3,186
     - 1,268
     - 19
     - 5,645.0
     - 5,091.0
   * - fetch
     - 21,125
     - 4,294
     - 0
     - 3,163.2
     - 0
   * - length
     - 11,088
     - 3,601
     - 0
     - 1,898.3
     - 0
   * - dispatch
     - 24,492
     - 5,716
     - 0
     - 3,801.1
     - 0
   * - format_lane 0
     - 3,417
     - 665
     - 0
     - 439.2
     - 0
   * - format_lane 1
     - 3,413
     - 665
     - 0
     - 438.0
     - 0
   * - format_lane 2
     - 3,407
     - 665
     - 0
     - 437.7
     - 0
   * - format_lane 3
     - 3,394
     - 665
     - 0
     - 439.0
     - 0
   * - packer
     - 9,849
     - 1,323
     - 0
     - 1,300.2
     - 0
   * - packet, with its SRAM wrappers
     - 5,425
     - 1,952
     - 4
     - 6,411.5
     - 5,503.8
   * - ahb_regs
     - 328
     - 99
     - 0
     - 51.1
     - 0
   * - config_sync
     - 480
     - 184
     - 0
     - 80.8
     - 0
   * - status_sync
     - 1,142
     - 316
     - 0
     - 162.8
     - 0
   * - reset synchronizers (two)
     - 6
     - 4
     - 0
     - 1.6
     - 0
   * - clock gates (ICG cells of all units)
     - 282
     - 0
     - 0
     - 74.0
     - 0
   * - top
     - 1,733
     - 0
     - 0
     - 97.7
     - 0
   * - total
     - 104,878
     - 25,442
     - 23
     - 26,433.1
     - 10,594.7

The clock gate row holds the 282 ICG cells alone. The enable logic that the optimisation moved into the
``clock_gate`` instances stays with their units. The top holds 1,733 cells that the optimisation left between
the units, 1,407 of them INVx1. Fetch and dispatch take 44% of the cells, and the four lanes 13%.

Registers
^^^^^^^^^

The generated table lists every register of every unit with its bits. The largest are below, with what they
hold. Bits of generate loops are added up (``g_entry.entry`` is all entries of a queue).

.. list-table:: Largest registers (``build/units/across``)
   :header-rows: 1

   * - unit
     - register
     - bits
     - holds
   * - dispatch
     - ``g_lane_store.g_entry.entry``
     - 3,296
     - the eight-row dispatch queue, 8 rows of 4 lanes, a 103-bit sized field each
   * - dispatch
     - ``g_hold.data``
     - 768
     - three landed 32-byte string reads saved from the read channel
   * - dispatch
     - ``g_lane.data``
     - 512
     - the 128-bit slot handed to each lane
   * - dispatch
     - ``port_bytes``
     - 256
     - words of each lane's port field
   * - dispatch
     - ``previous``
     - 128
     - bytes 16 to 31 of the last read of a string
   * - length
     - ``g_bank.g_entry.entry``
     - 2,464
     - the field queue, 32 entries of 77 bits, sized for 29 (a row, the last field before it and three groups)
   * - length
     - ``out_field``, ``g_record.record``
     - 384, 288
     - the sized fields to dispatch, and 16 row records
   * - fetch
     - ``carry``
     - 1,024
     - 16 fields kept for the row after, where a lane finds a field one row back
   * - fetch
     - ``g_bank.g_entry.entry``
     - 1,024
     - four word queues of four 64-bit words from the fixed-width banks
   * - fetch
     - ``g_offset_entry.entry``
     - 512
     - the offset queue, eight 64-bit words of string end offsets
   * - fetch
     - ``g_window.g_slot.bits``
     - 512
     - the validity window, two 16-bit slots for each of 16 columns
   * - fetch
     - ``field``
     - 376
     - the assembled fields of the four lanes
   * - ingest
     - ``queue_beat``, ``head_data``, ``skid_data``
     - 616, 512, 512
     - the descriptor queue, and the two 512-bit input stages (head and skid) of the Arrow port
   * - ingest
     - ``column_string_base``, ``column_fixed_base``, ``column_offset_base``
     - 416, 288, 192
     - base addresses of each column of each record
   * - staging
     - ``u_*.read_data``
     - 19 x 64
     - the registered read data of each SRAM wrapper
   * - format_lane (each)
     - ``first_bytes``, ``second_bytes``, ``segment_bytes``
     - 184 each
     - the 23 bytes of a lane segment in each of three stages
   * - packer
     - ``held_bytes``
     - 736
     - the four lanes' segment bytes, taken straight from the lanes' ``segment_bytes``
   * - packer
     - ``g_window.stored``
     - 512
     - the 64-byte output window
   * - packet
     - ``g_buffer.g_half.u_ram.read_data``, ``skid_data``
     - 512, 512
     - registered SRAM read data, and a two-beat skid of the 256-bit output
   * - packet
     - ``g_header.body``, ``egress_data_n``
     - 384, 256
     - the two header words being built, and the output register
   * - ahb_regs, config_sync
     - ``live_settings``, ``commit_settings``, ``held_settings``, ``settings``
     - 83 each
     - the settings four times: live, committed and held on hclk, and on core_clk
   * - status_sync
     - ``snapshot`` and six counters
     - 100, 6 x 32
     - the status snapshot across to hclk, and the row, packet and drop counters

Cells the layout adds
~~~~~~~~~~~~~~~~~~~~~

The 27,623 of the hand-off's comparison mixes two counts: the synthesized 104,878 include the 23 macros and
the layout's 132,501 do not. The layout in fact holds 27,646 standard cells more than synthesis. We took the
cell set of each stage's DEF (fill and taps left out), the synthesized netlist and the routed netlist, and
sorted every cell that is not in the synthesized netlist by the name its stage gave it. The floorplan adds
only taps, and the finish only fill.

.. list-table:: Standard cells added by the layout flow (``scripts/layout_cells.py`` on the release 1.0 build)
   :header-rows: 1

   * - kind
     - cells
     - area (um2)
     - where they come from
   * - hold buffers
     - 13,901
     - 1,094.1
     - 9,395 at the clock tree stage, 3,736 after global route, 770 on extracted wires
   * - setup buffers
     - 9,230
     - 623.8
     - 6,687 from timing-driven placement, 2,221 at the clock tree stage, 322 after global route
   * - clock tree buffers and inverters
     - 2,336
     - 485.8
     - the tree builder, and 23 SRAM clock buffers
   * - logic rebuilt by setup repair
     - 1,521
     - 162.2
     - cones written anew at the clock tree stage (1,126) and after global route (395)
   * - tie cells
     - 1,277
     - 55.9
     - placement, one tie for each constant pin
   * - port buffers
     - 903
     - 67.3
     - 562 inputs and 341 outputs
   * - scan enable buffers
     - 682
     - 62.2
     - the scan_en tree, 24 loads a buffer
   * - slew, capacitance and length buffers
     - 179
     - 20.2
     - design repair, 170 of them after placement
   * - antenna diodes
     - 0
     - 0
     - the router left no antenna fault
   * - synthesized cells removed
     - -2,383
     - -233.8
     - buffers and logic taken out by setup repair
   * - flops swapped to scan flops
     - (25,438)
     - 1,854.4
     - in place, no new cells
   * - cells resized
     - (20,755)
     - 39.0
     - 18,422 of them in threshold only
   * - total
     - 27,646
     - 4,230.9
     -

The standard-cell area grows from 15,838.4 um2 to 20,069.3 um2, by 27%. The scan swap is 44% of that growth
and the hold buffers 26%.

Where the buffers sit
^^^^^^^^^^^^^^^^^^^^^

Each inserted cell was followed forward through other inserted cells and unnamed logic to the nearest flops or
macros, whose names give the unit and the register, and backward in the same way to its nearest named driver.

.. list-table:: Hold and setup buffers by the unit they lead to (``scripts/layout_cells.py``)
   :header-rows: 1

   * - unit
     - hold buffers
     - setup buffers
   * - ingest
     - 4,546
     - 1,146
   * - dispatch
     - 2,620
     - 2,129
   * - length
     - 2,090
     - 1,020
   * - staging (SRAM pins and wrappers)
     - 1,230
     - 553
   * - packet
     - 1,185
     - 1,054
   * - format_lane (all four)
     - 890
     - 859
   * - fetch
     - 674
     - 1,341
   * - packer
     - 614
     - 402
   * - status_sync, config_sync, ahb_regs, reset synchronizers
     - 52
     - 180
   * - output ports
     - 0
     - 99
   * - none found within 400 cells
     - 0
     - 447

The hold buffers have three causes:

* 9,498 of them (68%) pad scan links, from one flop's output to the next flop's scan input, in the shift
  mode at FF. Such a link has no logic, so the skew between two gated clock branches shows up whole. The
  queues whose entries each have a clock gate take most of them: every one of the 1,882 hold buffers into
  the length queue and of the 1,859 into the dispatch queue is on a scan input, as are all 317 into the fetch
  word queues, 346 into the dispatch holds and 316 into the ingest descriptor queue.
* 2,708 lie on paths from input ports, whose minimum input delay is 0 while the flops see about 335 ps of
  clock latency. Most of them end at the 512-bit ingest stages (1,656 of the 1,828 into ``skid_data`` and
  1,200 of the 1,691 into ``head_data`` are on data pins).
* 917 pad the write pins of the staging SRAMs, mostly from ``bank_write_data`` (511 with it as the nearest
  driver) and ``offset_write_data`` (236). The SRAM clocks are set from -29.6 to +25.5 ps about the mean
  register arrival by the clock tree stage.

The setup buffers follow the wide fan-outs. The nearest drivers with the most are the input ports (913),
the packer's 512-bit window ``g_window.stored`` (611, and 81 more slew buffers), fetch's ``field`` (538),
dispatch's ``g_lane.data`` (438), ``flight_row`` (407) and ``flight_start`` (297), and ingest's
``head_data`` (395). Of the setup buffers, 807 lead to scan enable pins. Of the tie cells, 1,215 hold the
write masks of the 19 staging SRAMs at one (64 pins each), which the placement repair split into one tie for
each pin.

What can be given back
~~~~~~~~~~~~~~~~~~~~~~

The registers below are those that the function does not need, or that a simpler scheme would not need. The
bits are measured. The cells are estimated at two synthesized cells a bit (the flop and one cell of write or
read selection, below the 2.5 to 7.4 cells a flop that the units measure), plus the hold buffers measured
into the register, plus one clock leaf buffer for about 18 flops (1,425 leaf buffers for 25,442 flops).

.. list-table:: Registers to give back (bits measured, cells estimated)
   :header-rows: 1

   * - register
     - bits
     - cells, estimated
     - why it can go
   * - dispatch ``g_lane_store`` (eight-row dispatch queue)
     - 3,296
     - 8,600
     - replaced by the byte queues of the string scheme
   * - dispatch ``g_hold.data``, ``previous``, ``port_bytes``
     - 1,152
     - 2,700
     - holds and remainders of 32-byte string reads, replaced by the byte queues
   * - dispatch ``string_bank_address``, ``flight_*``, ``unread``, ``short_unread``
     - about 240
     - 500
     - bookkeeping of string reads in flight
   * - fetch ``g_offset_entry`` and the offset walkers (``ow_*``, ``op_*``)
     - about 680
     - 1,400
     - word reads of string end offsets ahead of the lanes, if the byte queues carry the lengths
   * - packer ``held_bytes``
     - 736
     - 2,060
     - a second register of the lanes' ``segment_bytes`` with no logic between them
   * - ingest ``head_data``
     - 512
     - 1,050
     - a second 512-bit input stage behind the skid, if the 380 ps input budget leaves room
   * - staging and packet SRAM wrapper ``read_data``
     - 1,728
     - 3,500
     - a register after each macro's read, if the macro's read path fits in 941 ps
   * - length queue entries past the 29 needed
     - 231
     - 470
     - the power-of-two rounding of the bank depth
   * - config_sync ``commit_settings``
     - 83
     - 170
     - a third copy of the settings, if the live register is held still during a commit

The string scheme's own queues are not counted against these. Section String fetch
estimates the whole scheme at about 56,000 cells, which takes back more than these registers give. We did not
estimate fetch's ``carry`` (1,024 bits), the three 184-bit stages of each lane, or the packet skid, because
we could not judge whether the 941 ps clock needs them.

Buffering that a floorplan, flow or RTL change would remove:

.. list-table:: Causes of inserted cells (counts measured, removal estimated)
   :header-rows: 1

   * - cause
     - cells
     - change
   * - scan links between flops on different gated clocks
     - 9,498 hold buffers
     - stitch the chains in clock gate order or by leaf buffer, so that adjacent flops share a clock branch
   * - minimum input delay of 0 on the Arrow ports against 335 ps of clock latency
     - 2,708 hold buffers
     - none within this block: the specification's port budgets give the Arrow inputs a minimum delay of
       0, so only a changed budget, agreed with the query engine, would give these back
   * - one tie for each SRAM write-mask pin
     - 1,215 tie cells
     - one tie for each macro, or macros without a mask
   * - SRAM write data timed against offset SRAM clocks
     - 917 hold buffers
     - write registers placed beside the columns, or less clock offset at the write pins
   * - the packer's 512-bit window fan-out
     - 692 setup and slew buffers
     - readers of the window split by lane, still to be studied
   * - the scan enable tree
     - 682 buffers
     - shrinks with the flop count

The registers come to about 20,400 cells, and the causes of buffering that lie within the block (all but
the Arrow inputs) to about 13,000. The two overlap by the 2,754 hold buffers into the dispatch queue, the
dispatch holds and the packer's ``held_bytes``, so together they come to about 30,600 cells. That would
bring the routed block from 132,501 standard cells to about 102,000 before the string scheme is added.

What was not done
~~~~~~~~~~~~~~~~~

* No RTL, constraint or flow change was tried, so every removal above is an estimate.
* The cause of each hold buffer comes from the nearest named cells, not from the timing paths that the repair
  saw. 10 hold buffers and 447 setup buffers reach no named cell within 400 cells.
* The timing of the SRAM read paths and of the lane stages without their registers was not checked.

Sizing parameter
----------------

``LANES`` sets the number of formatter lanes (3 to 5). It is chosen at the first synthesis as the count that
brings the block nearest 48,000 cells, and then checked against the workload's throughput figure. The
first synthesis gave 71,680 cells at three lanes, 85,069 at four and 98,358 at five, so every count is far
above the estimate, and each lane brings about 13,000 cells with its share of fetch, the length stage,
dispatch and the packer. Three lanes give a workload figure of 91, under the goal of 95, so ``LANES`` is 4.
After the timing work the block has 88,219 cells, the string-start change brings it to 95,830, and the
string-rows changes to 104,573. With the latter three lanes give 94 to 95 on the workload at seeds 1 to 8
and 87,880 cells, so ``LANES`` stays 4. The sizing, timing and string-rows records in ``runs/`` give the
counts.

Clocks and resets
-----------------

* ``core_clk`` runs every unit but the register slave. Setup is checked at SS (0.63 V, 100 C) and hold at FF.
  Uncertainty is 28 ps for setup and 8 ps for hold, with 5% on-chip variation on cells and nets and 10% on
  the SRAMs, whose views are typical only.
* ``hclk`` (2.5 ns) runs ``ahb_regs`` and the hclk side of the two handshakes. It is asynchronous to
  ``core_clk``. Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` of 941 ps with
  ``set_false_path -hold``.
* ``core_rst_n`` enters a reset synchronizer that asserts at once, releases on ``core_clk`` and is bypassed
  by ``test_mode``. Functional flops take the synchronized reset synchronously, because ASAP7 has no scan
  flop with an asynchronous reset. ``arrow_tready`` and ``row_tvalid`` are cleared after their flops by the
  asynchronously asserted reset.
* ``hresetn`` is the AHB bus reset, released in step with ``hclk``, and the hclk domain takes it directly as
  a synchronous reset.
* Clock gates (ICG cells behind ``clock_gate``, opened by ``test_mode``) cover the lane pipelines, the packer
  window, the row queue, the staging read registers and the register file. Every gate's enable is forced
  while its domain is in reset.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

A commit checks the live registers on hclk and copies a legal set into the commit register, which alone
crosses. It is held until a four-phase level handshake completes. The core applies it to its shadow
registers at the boundary between result sets, and each batch record keeps the set it was parsed with, so
rows in flight keep their formats. After a core reset the core fetches the commit register by the same
handshake, without ``COMMIT_BUSY``. A commit written while that fetch has its request up waits in a holding
register on hclk and moves into the commit register when the request falls. A queued commit is loaded in
the cycle where the commit before it ends, so ``COMMIT_BUSY`` stays 1 between them. Status and counters
return by a second level handshake. Level handshakes recover from a reset of either side without losing or
inventing a transfer, because each side waits for the other's level to fall before it starts again.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - clock
     - budget in and out (func)
     - load
   * - Arrow ingress
     - west
     - core_clk
     - 380 ps
     - 4 fF
   * - row egress
     - east
     - core_clk
     - 500 ps
     - 10 fF
   * - AHB-Lite
     - south
     - hclk
     - 1.25 ns
     - 5 fF
   * - other ports
     - south
     -
     - 470 ps
     - 5 fF

Every port is driven by ``BUFx4_ASAP7_75t_L``. In shift mode both clocks run at 100 MHz from their ports
and every port has 3.0 ns. Port delays count from the mean clock arrival at the registers, so the port
registers must lie within 30 ps of it.

Library plan
------------

Synthesis, placement repair, timing repair and the clock tree draw on the same ASAP7 library in all three
thresholds (LVT, RVT and SLVT, with SLVT held to 32% of the standard cells). Synthesis and repair share one
list of barred families, so that repair never brings in a cell that synthesis could not have chosen. Hold
repair alone may also take the delay cells, and the clock tree is built of four named buffers only. The kit
update bans the xp33 drives and the 333 families. We bar no family for that reason alone: where the base
holds such a cell, the ECO of the kit update replaces it, as intended. Today's netlist holds none.

.. list-table::
   :header-rows: 1

   * - family
     - synthesis
     - repair
     - clock tree
     - reason
   * - simple gates, AO, OA, AOI, OAI, MAJ, FA, XOR, INV and BUF of drive x1 and above
     - yes
     - yes
     - no
     - the working set of logic
   * - fractional drives (``*xp*``: xp2, xp25, xp33, xp5, xp67, xp75), the delay cells aside
     - no
     - no
     - no
     - the weakest drives, slow on any wire at SS, and hard to reach on the 7.5-track rows, which is why the
       kit's own flow bars them. We have not tried them in a routed layout.
   * - x1p5 drives (``NAND2x1p5``, ``NOR2x1p5``)
     - no
     - no
     - no
     - pin access, as for the fractional drives. The x1 and x2 cells give the same functions.
   * - delay cells ``HB1xp67`` to ``HB4xp67``, RVT and LVT
     - no
     - hold repair only
     - no
     - the most delay for their area and leakage. Their slow edges would cost setup in data paths and slew in
       the tree, so they are reserved for hold repair.
   * - delay cells, SLVT
     - no
     - no
     - no
     - the least delay of the three thresholds for the most leakage
   * - ``AO333`` and ``OA333`` (x1, x2)
     - yes
     - yes
     - no
     - banned by the kit update only, so they stay in the base and the ECO replaces any that it holds. The
       update's other 333 cells (``AOI333xp33``, ``OAI333xp33``) are fractional drives.
   * - scan flops (``SDF*``)
     - no
     - no
     - no
     - the layout swaps every DFFHQN flop for its SDFH twin after the floorplan and stitches the chains after
       the first placement
   * - ``DFFHQx4``
     - no
     - no
     - no
     - it has Q and no scan twin
   * - falling-edge flops (``DFFL*``) and latches (``DHL*``, ``DLL*``)
     - no
     - no
     - no
     - no rising-edge scan twin, and the structure check of the sign-off also refuses latches
   * - ``DFFASRHQNx1``
     - reset synchronizers only
     - no
     - no
     - the synchronizers assert at once and have no scan flop, so they stay out of the chains
   * - clock gates (``ICG*``)
     - as instantiated
     - no
     - no
     - every gate comes from the RTL's ``clock_gate`` and is kept as instantiated. None is inferred or copied.
   * - ``BUFx24``, ``BUFx12f``, ``BUFx8`` and ``BUFx4f``, LVT
     - yes
     - yes
     - yes
     - the tree's root, its buffers, the SRAM clock buffers (``BUFx8``) and the drivers of tree nets that feed
       them (``BUFx12f``). The tree uses no inverter and no delay cell.
   * - ``TIEHIx1``, ``TIELOx1``
     - yes
     - yes
     - no
     - constants. Liberty gives them no capacitance or fanout limit. After the placement repair up to 32 pins
       of one macro share a tie again, and the shared nets are kept whole, because every later repair would
       part them. The layout keeps 101 ties where release 1.0 had 1,279.

The layout's lists are ``dont_use_cells`` and ``hold_cells`` in ``flow/config.tcl``, and synthesis keeps the
same bars in its own script under ``tools/``. On release 1.0's netlist the delay cells took the hold buffers
at the tree stage from 3,900 ordinary buffers (313.6 um2) to 2,475 delay cells (174.0 um2), both with the
chains in gate order (run record Gate-ordered scan chains, shared ties and delay cells for hold). Hold
repair may spend setup room on them. In one of the three runs with delay cells it took setup at SS from
+25.3 to +8.0 ps at the tree stage, which the repair on global routes then has to win back.

DFT
---

Full scan with 16 chains. Chains do not mix clock domains, and hclk flops have their own chain. The scan
ports stand in the RTL with the outputs tied low. Flops are swapped for SDFH cells after the floorplan and
stitched after the first global placement. The SDFH cells have only QN, so chains invert.

The chains follow the clock gates. A scan link between flops on two gated branches carries the skew between
the branches whole, and hold repair pads it in the shift mode at FF. Stitched by location alone, 15,206 of
the 25,422 links of release 1.0 crossed branches, and the tree stage padded scan links with 6,394 hold
buffers. The stitch therefore works as follows:

* The flops of each clock domain are grouped by the clock gate that drives them, and the flops on the
  ungated tree by 20 um tiles.
* The groups are taken from west to east by their centres and cut into chains of equal length, 1,676 or
  1,677 flops on ``core_clk`` (15 chains) and 297 on ``hclk``.
* Each chain starts at the south edge below its middle, goes from flop to nearest flop within a group, and
  then to the group with the nearest flop. The leaf buffers are not known at the stitch, so nearness stands
  in for them, because the tree builder clusters leaves by place.
* No chain ends on a synchronizer's first stage or on a flop that drives a port. Such a flop changes places
  with the last flop that may end the chain.

With this order 320 links cross branches, and the tree stage pads 165 to 223 scan links (run record
Gate-ordered scan chains, shared ties and delay cells for hold). The scan wires grow from 39 mm to 59 mm
of placed distance, and a chain ends wherever its walk ends, so the ``scan_out`` nets can be long.

Floorplan
---------

The outline follows the netlist until the RTL freeze. The floorplan sizes the core from the synthesized
area of the cells and the 23 macros at a starting utilization of 48%, measured as the layout check measures
it, on a rectangle 3:2 and taller than wide. The width is a whole number of sites and the height a whole
number of rows, and the die lies 1.08 um (20 sites and 4 rows) outside the core, so the die stays on the
placement grid and every layer's tracks start at its corner, as the kit lays them. At the freeze the die
goes into ``frozen_die_area`` in ``flow/config.tcl``, and the layout check then holds every later database
to it. Release 1.0 used a die of 185.112 x 276.480 um, frozen at 48.03% before the string changes brought
the start to 53.1%.

Everything inside follows the core's edges: the macro columns and buffers below, the pin order, the power
grid and its M7 joins, the reserved M7 tracks, the blockages at the column ends and the bumps that the drop
analysis feeds. ``make power-sources`` writes the bump model from the floorplan, and
``make power-sources-check`` stops when the committed model no longer matches it.

.. list-table:: Outlines at 48% start (floorplan runs of the run record Gate-ordered scan chains, shared ties and delay cells for hold)
   :header-rows: 1

   * - netlist
     - cells and macros (um2)
     - core (um)
     - die (um)
     - gap between the staging pairs (um)
   * - today's synthesis (104,648 cells)
     - 26,639.4
     - 192.348 x 288.630
     - 194.508 x 290.790
     - 62.87
   * - release 1.0 (104,878 cells)
     - 26,652.8
     - 192.402 x 288.630
     - 194.562 x 290.790
     - 62.92
   * - release 1.0 with 15% less cell area (13,462.6 um2 of cells)
     - 24,277.1
     - 183.600 x 275.400
     - 185.760 x 277.560
     - 54.12

The netlist of about 95,000 cells that the next freeze aims at falls between the last two rows, so its
macros keep their channels with room to spare. The outline binds only far below that. Under a core height of
228 um (152 um wide, about 5,800 um2 of cells at 48%) the 60 um of ``row_`` pins no longer fit between the
two packet buffers, and under a core width of about 144.6 um the staging pairs come closer than the 15.12 um
of a channel, where the floorplan stops with an error.

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - use
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 16
     - fixed-width banks (8) and string banks (8)
   * - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 3
     - validity (1) and offsets (2)
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 4
     - packet buffers

Every macro has its pins on one vertical edge on M4, so macros are placed R0 or MY with the pin edge facing
the logic that uses it. Rows shorter than 14 um beside a macro get no taps, so every channel between facing
macros is at least 15 um and the ingest strip at least 16 um. Each staging column is then moved by whole
sites toward its channel until an M5 track lies on its pin edge or at most 6 nm outside it, because a pin
edge half a track off left the router 600 markers along a column (run record Staging macro pins off the M5
tracks).

* West: the Arrow pins, the ingest strip, and the two staging pairs. Each pair is a column of the four
  fixed-width banks with the validity or an offset memory (162.4 um) and a column of the four string banks
  with an offset memory, facing a shared channel that holds the half's wrappers and read registers. The pairs
  are set apart, because the 19 staging macros draw 35 mW.
* The wires of the half-1 channel turn round the ends of its fixed-width column. Global placement keeps
  cells out of areas 10 um deep beyond both ends of that column, which are free again before legalization,
  because global route overflowed there at the full density (run record Closure of the string-rows RTL on
  the frozen outline).
* Centre: field fetch, the length stage, dispatch and the lanes east of the staging pairs, and the packer at
  mid-height next to packet assembly, kept compact because its 512-bit fan-out is the densest wiring.
* East: packet buffer A in the north-east and B in the south-east, each a facing pair of 256x128 macros
  around a channel. The ``row_`` pins take the middle 60 um of the east edge.
* South: the register slave and crossings at the centre of the south edge, next to the clock, reset and
  test pins.

Signal routing uses M1 to M7. Every third M7 track is reserved for the NIC's packet bus by obstructions in
the floorplan, kept free in the abstract LEF and never used by the grid. Each router call ends after 12
iterations, and the next call, with another seed, goes on from its wires, because a marker at a pin edge
once kept one call swinging for over 20 minutes.

Known risks
~~~~~~~~~~~

* The packer's 512-bit window (``g_window.stored``) fans out to its readers and to packet assembly, and its
  wires run under the reserved M7 tracks, which leave M7 two tracks in three. The floorplan keeps the packer at
  mid-height beside packet assembly and the ``row_`` pins, so the fan-out stays short, and routing keeps 90%
  of the free M7 tracks. Nothing else protects it: release 1.0 paid 692 setup and slew buffers on this
  fan-out, and the first sign of trouble is global-route overflow under the reserved tracks, which the
  congestion map marks.
* The staging read goes from each pair's channel east into fetch and the lanes, and the reads of pair 0
  cross the columns of pair 1. The macros take M1 to M4, so these wires climb to M5 to M7 over the columns.
  The floorplan faces every pin edge to its channel, where the wrappers and read registers sit, so a
  registered read crosses the macros, never an SRAM output. If the wrapper's ``read_data`` register goes
  (section What can be given back), the SRAM read and the crossing share one cycle, and that path has not
  been timed.
* The kit update raises the wire capacitance of M1 to M7 by 10%, and the long routes above (the window
  fan-out and the crossings over pair 1) gain most. On the re-closed release layout it took 3.7 ps from the
  worst core_clk setup path at SS (run record ECO of the kit update on the re-closed layout). The floorplan
  gives no margin of its own: the room comes from the setup slack that the base keeps, +25.3 ps at SS on the
  routed layout of today's netlist (run F of the run record Gate-ordered scan chains, shared ties and delay
  cells for hold).

Power
-----

A mesh on M8 and M9 covers the block, with straps on M5 and M6, rails on M1 and M2, and an M5 grid over the
SRAMs down to their M4 supply pins. M6 and M8 both run horizontally, and the reserved tracks leave no room
for a wide M7 strap, so each M8 strap lies over an M6 strap of its net and the two are joined by
minimum-width M7 wires on a fixed set of unreserved tracks. Sign-off feeds each rail at the NIC's bump
sites, a 50 um grid for each rail with VDD and VSS interleaved, each bump taken as its 16 um pad footprint
on the M9 straps. SRAM power for the drop is 3 mW for each 256x128, 2 mW for each 128x64 and 1 mW for each
64x64, and the limit is 3% of the supply for each rail. On the signed-off layout the drop was 1.59% on VDD
and 1.58% on VSS at 206 mW at TT (``runs/signoff_frozen.rst``).

Clock tree
----------

The tree of each clock is built after placement with a skew limit of 30 ps and a slew limit of 60 ps at the
register pins, with clock wires estimated on M5. The SRAM clock pins are taken off ``core_clk`` before the
tree is built, so that the tree builder does not give them a macro tree of their own, and each SRAM then gets
a buffer hung on the branch of its nearest registers, moved up the tree where its arrival needs it. The
constraints are read again once the tree exists, so the port budgets follow its mean arrival.

The 30 ps is the tree builder's limit, and it holds only for parts of the tree. The builder counts in it a
reserve of 47 ps for what legalization and routing add, so on this block the limit is used up before any
balancing, and it builds its best balanced tree. The registers on one leaf buffer lie within 8 ps of each
other, and the spread over a whole clock comes from branches of different depth, from the gated branches and
from the tree nets that also feed SRAM buffers. On the layout of fb2c68c, six SRAM buffers hung on two nets
driven by ``BUFx4f`` cells, and the registers behind them arrived last, so ``core_clk`` spread 67.5 ps at SS
(``runs/clock_skew.rst``). The tree stage now sizes the driver of every tree net that feeds an SRAM buffer to
``BUFx12f``, which took that spread to 49.5 ps on the same RTL.

The limit that we check is therefore on the spread of each clock's register arrivals over the whole clock,
at SS and at FF: 75 ps for ``core_clk`` (8% of its period) and 30 ps for ``hclk``. An arrival is taken
midway between the early and late arrival, so the derates cancel, as in the port budgets. SRAM clock pins and
the clock pins of the clock gates, which lie inside the tree, are reported but not bounded.

The figures below are from ``make clock-report`` on the layout of commit ac996ff (the string-rows RTL),
with the final SPEF of each corner. Times are in ps after the clock port. Here both clocks stay within
the plan's 30 ps. On the layout of 2d5f6f7 the ``core_clk`` registers spread over 35.2 ps at SS and 32.2 ps
at FF, so the tree builder's limit is not a bound that every layout keeps.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - registers
     - register arrival, min / mean / max
     - skew
     - limit
     - SRAM clock pins
     - clock gate pins
   * - ``core_clk``
     - SS
     - 25,145
     - 326.2 / 336.6 / 350.4
     - 24.2
     - 75
     - 308.1 to 365.3
     - 184.0 to 300.0
   * - ``core_clk``
     - FF
     - 25,145
     - 194.1 / 205.0 / 218.6
     - 24.5
     - 75
     - 183.2 to 225.3
     - 112.9 to 179.5
   * - ``hclk``
     - SS
     - 297
     - 180.8 / 184.5 / 188.7
     - 7.9
     - 30
     -
     - 66.8
   * - ``hclk``
     - FF
     - 297
     - 106.5 / 110.9 / 114.7
     - 8.3
     - 30
     -
     - 40.6

On the worst path into each endpoint the launch and capture registers of ``core_clk`` differ by at most
18.7 ps at SS and 17.1 ps at FF. The timer's own clock skew report gives more, because it also counts
the enable checks at the clock gates, whose clock pins lie far up the tree.

Repair on extracted wires
-------------------------

Hold read from the estimates of global routing is optimistic by up to 12 ps at the SRAM write inputs, whose
clock branches are tuned at SS. A last stage therefore extracts the routed layout, repairs slew and
capacitance with 20% and 10% margins, then setup, then hold at FF with a 12 ps margin, padding only the
ends under it, and it places only the new and changed cells and routes only their nets again. Slew is
repaired with the test-mode constants lifted: the constraints hold ``test_mode`` and ``scan_en`` constant
in both modes, so the timer sees no transition on their nets, while the sign-off reads their slew. The margin covers the 2 to 3 ps by which the sign-off's extraction reads hold
below the flow's, and the 4 to 6 ps by which the NIC's flat timing reads hold inside a block below the
block's own, so the block is handed over with at least +6 ps of hold at FF. On the layout of commit
2d5f6f7 the stage took hold at FF from -0.4 to +11.9 ps with 238 hold buffers, and mended 19 slew
violations of the test-mode enable with 7 buffers and 19 resized cells, routing 597 nets again
(``runs/closure_string_starts.rst``).

Layout freeze for the kit update
--------------------------------

The kit update is taken as an ECO on the routed database of commit ac996ff, the last commit that changed
an input of the base layout (the layout freeze of commit 2d5f6f7 is replaced by it, after the string-rows
changes). ``make`` rebuilds that database from the committed files, and the ECO stage
(``make eco``) runs on it. Same die, core, macro places, pin order and power grid as the RTL freeze.
