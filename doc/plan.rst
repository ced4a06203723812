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

The table gives the cycles a row that each part allows for three row shapes, from the memories above and
the mean sizes. The workload row is the one above. The string-rows row has four strings of 0 to 8 bytes
(10% NULL, half of the NULLs owning bytes) and four binary int32 columns, about 68 wire bytes, in batches of
32 to 64 rows. The eight-string row has eight strings of 0 to 4 bytes with 10% NULLs, about 53 wire bytes,
in batches of at most 32 rows (64 offset words over eight columns).

.. list-table::
   :header-rows: 1

   * - cycles a row
     - workload
     - string rows
     - eight strings
   * - ingest, bank writes (values, string bytes, validity, descriptor)
     - 1.8
     - 1.2
     - 0.9
   * - ingest, offset memory writes
     - 0.5
     - 1.0
     - 2.0
   * - ingest as built, walk cycles measured at seed 1
     - 2.09
     - 1.60
     - not measured
   * - fetch, offset memory reads
     - 0.5
     - 1.0
     - 2.0
   * - fetch, fixed-width words
     - 1.1
     - 0.5
     - 0
   * - dispatch, short-string word reads (four banks)
     - at most 1.0
     - 1.15 to 1.44
     - 1.7 to 2.4
   * - lanes (slots / 4)
     - 2.16
     - 2.0
     - 2.0
   * - egress (wire bytes / 32)
     - 3.0
     - 2.13
     - 1.67
   * - requirement (fields / 4 or bytes / 32, the larger)
     - 3.0
     - 2.13
     - 2.0

* Workload: the egress binds, and every other part runs at least 1.4 times ahead of it.
* String rows: from the memories alone the egress binds at 2.13 cycles a row, and the lanes are only 6%
  ahead of it, so every cycle lost upstream shows in the figure. The two staging halves are filled and read
  whole, so ingest of a batch starts when fetch releases the half of the batch two back. Ingest (1.6
  cycles a row) and fetch (2.0) are close enough that a 64-row batch after a 32-row one leaves fetch
  waiting, and dispatch's queue of eight input groups rides over most of such waits. The run measures 95 at
  seed 1 and 92 to 96 at seeds 2 to 8, and 96 to 97 in 32-row batches.
* Eight strings: from the memories alone the lanes bind at 2.0 cycles a row, and the offset memory gives
  exactly the same 2.0 both to ingest and to fetch. The memories therefore leave no margin, and the
  descriptor beat and the hand-over between 32-row batches add about 10% to a batch, so this row could run
  at about 91% of the requirement at best. This is a limit of the specified memories. As built, the short
  strings of eight columns keep the four string banks busy 1.7 to 2.4 cycles a row, with bank conflicts
  on top, and the testbench's string-rates run measures 75 to 81 at seeds 1 to 8 (79 at seed 1).
* Staging: a half holds 4 KB of fixed-width values, 4 KB of string bytes and 256 string end offsets. 112
  workload rows take 481 of 512 fixed-width words and 56 of 64 offset words.
* Packet buffers: 256 words of 32 bytes a buffer, two buffers.

String fetch for the next release
---------------------------------

Release 1.0 reads a short string as the one or two words that hold it, each string on its own, and a longer
string as 32-byte reads, one start a cycle. Short strings of eight columns then contend for the four
string banks (each string takes 1.2 words on average, and a word that holds several strings is read once for
each), and rows of strings of 9 bytes or more start one string a cycle. The next release reads the bytes
of each string column once, in order, into a queue of its own, and the lanes take their bytes from the
queue heads. The units document gives the scheme (section String reads for the next release). Its main
choices are these:

* The bytes of string column q of a batch are contiguous in the string space and are sent in row order, so
  queue q is filled by plain sequential word reads and emptied at its head. A word is read once however
  many strings it holds, so eight columns of 0 to 4-byte strings need about 2.3 word reads a row against the
  eight that two cycles a row allow.
* The four banks are shared by request: each queue asks for its next words, up to four, and the queues are
  served fewest held bytes first. Consecutive words lie in different banks, so the first queue of the
  order is never refused, and a conflict only puts a queue's words one cycle later.
* A NULL's bytes pass through the queue and are dropped when its head advances by the offset difference.
  A NULL that owns more bytes than the queue holds makes the queue skip to the next string.
* A string of 1 to 12 bytes goes out in its first slot, and longer strings in further slots of 16 bytes,
  as now. Each queue shows five words (40 bytes) from its head, so one column can give two 16-byte chunks
  or four short strings in a cycle, and a slot carries three words and a byte offset that its lane aligns.
* Queue slots are indexed by the low bits of the string-space word index, so a word from bank b always
  lands in a slot of the form 4k + b and needs no landing multiplexer.
* Fetch releases a half when its fields are sent and the queues have read its last string words. The bytes
  still to be sent are then in the queues, so ingest no longer waits for dispatch, and a large batch after
  a small one does not leave fetch waiting as long as ingest runs ahead of the egress. Where ingest and
  fetch both run at the required rate (eight short-string columns), the hand-over still costs the
  difference between the two batches (section Rates of the specified memories).

Queue depth follows from the read latency. A word is usable four cycles after its request, so a column
that must carry r words a cycle needs at least 4r words plus the five of its window. One column of 64-byte
strings at the egress bound carries 3.4 words a cycle, so with four string columns or fewer two queues
join as one of 16 words. Eight columns of short strings need under one word a cycle each, and eight words a
queue leave room. With more than eight string columns each queue is split into two of four words, which
suffice because a row of nine or more fields takes each column at most once in two cycles.

Registers and size
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - part
     - flops
     - cells (estimate)
   * - queue words, 8 x 8 x 64 bits
     - 4,096
     - 8,200 (flop and load enable)
   * - queue pointers (fill word and end, head byte, slots, counts), 8 queues and 8 split halves
     - 900
     - 2,500
   * - bank read tags, 4 banks x 3 stages, and the registered need order
     - 110
     - 600
   * - head windows, 8 queues x 5 words from 8 slots
     -
     - 6,000 (18,000 two-input multiplexer equivalents)
   * - slot select, 4 lanes x 3 words from 8 queues x 3 positions
     -
     - 6,000 (17,700 equivalents)
   * - lane aligners, 4 x 16 bytes from 24 at 8 offsets
     -
     - 1,300
   * - slot builder control, prefix of bytes per column, slot registers
     - 1,100
     - 4,000
   * - total
     - 6,200
     - about 28,500

The estimate takes a flop with its load enable as two cells and three two-input multiplexer equivalents as
one cell (one AO222 cell), assumptions that the first synthesis of the scheme will check. It replaces dispatch's eight-group queue, its
short-string grant and aligners, its 32-byte read path and holds, and field fetch's string start logic,
whose synthesized sizes are in section Area budget, so the net change is the difference of the two.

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
rows in flight keep their formats. Status and counters return by a second level handshake. Level handshakes
recover from a reset of either side without losing or inventing a transfer, because each side waits for the
other's level to fall before it starts again.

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

DFT
---

Full scan with 16 chains. Chains do not mix clock domains, and hclk flops have their own chain. The scan
ports stand in the RTL with the outputs tied low. Flops are swapped for SDFH cells after the floorplan and
stitched by location after the first global placement. The SDFH cells have only QN, so chains invert.

Floorplan
---------

At the starting utilization of 48% the core follows from the synthesized area of the cells and the 23
macros (13,289 um2 of cells and 10,815 um2 of macros at LANES = 4). The outline is a rectangle, 3:2 and
taller than wide, and was fixed at RTL freeze:

.. list-table::
   :header-rows: 1

   * - outline
     - width (um)
     - height (um)
     - area (um2)
   * - die
     - 185.112
     - 276.480
     - 51,180
   * - core (1.08 um inside the die)
     - 182.952
     - 274.320
     - 50,187

The floorplan script now takes the die from ``frozen_die_area`` in ``flow/config.tcl`` and no longer sizes
it from the netlist, and the layout check holds every later database to it.

The string-start change after the freeze brought the netlist to 95,830 cells and 25,175.6 um2 with the
macros, 50.16% of the frozen core at the start against the 48.03% of the freeze, and the string-rows
changes to 104,573 cells and 26,609.5 um2, 53.0%. The outline stays as it was, and the miss of the 48%
target is listed as open (``runs/closure_string_starts.rst``, ``runs/string_rows.rst``).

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
edge half a track off left the router 600 markers along a column (``runs/macro_pin_access.rst``).

* West: the Arrow pins, the ingest strip, and the two staging pairs. Each pair is a column of the four
  fixed-width banks with the validity or an offset memory (162.4 um) and a column of the four string banks
  with an offset memory, facing a shared channel that holds the half's wrappers and read registers. The pairs
  are set apart, because the 19 staging macros draw 35 mW.
* The wires of the half-1 channel turn round the ends of its fixed-width column. Global placement keeps
  cells out of areas 10 um deep beyond both ends of that column, which are free again before legalization,
  because global route overflowed there at the full density (``runs/closure_string_rows.rst``).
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
