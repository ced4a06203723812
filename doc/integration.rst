Integration notes
=================

The row encoder is hardened once and placed twice on the NIC, one copy for each 200G port. These notes give
what the NIC and its software must do around it.

Placement
---------

* The block is 185.112 um wide and 276.480 um tall (51,180 um2), an outline fixed at RTL freeze.
* The Arrow pins lie on the west edge, where the query engine abuts, and the row pins on the middle 60 um of
  the east edge, toward the TCP engine across the spine. The AHB, clock, reset and test pins are on the south
  edge.
* Every third M7 track over the block is kept free for the NIC's packet bus. The abstract LEF shows them
  free, and nothing in the block uses them.
* M8 and M9 carry the block's supply mesh. The NIC feeds each rail at its bump sites, a 50 um grid for each
  rail with VDD and VSS interleaved. The drop inside the block counts against the same 3% as the NIC's own
  drop, so the NIC's share of the limit is what the block leaves.

Pin map
-------

Pins are placed by the floorplan script in a fixed order, the same in the base and the ECO. Coordinates
are in um from the die's lower left corner, at the pin's centre.

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - edge and layer
     - span
   * - ``arrow_tdata``, ``arrow_tkeep``
     - 576
     - west, M4 and M6 alternating
     - y 2.32 to 274.19
   * - ``arrow_tvalid``, ``arrow_tready``, ``arrow_tlast``
     - 3
     - west, M4 and M6
     - y 137.77 to 138.73
   * - ``row_tdata``, ``row_tkeep``
     - 288
     - east, M4 and M6 alternating
     - y 108.35 to 168.16
   * - ``row_tvalid``, ``row_tready``, ``row_tlast``
     - 3
     - east, M4 and M6
     - y 138.01 to 138.44
   * - ``scan_in``
     - 16
     - south, M5
     - x 67.60 to 73.36
   * - AHB inputs (``ahb_hsel`` to ``ahb_hwdata``)
     - 58
     - south, M5
     - x 73.74 to 95.63
   * - ``hresetn``, ``hclk``, ``core_clk``, ``core_rst_n``, ``test_mode``, ``scan_en``
     - 6
     - south, M5
     - x 96.40 to 98.32
   * - ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``
     - 35
     - south, M5
     - x 96.01 to 111.37, around the clock and reset pins
   * - ``scan_out``
     - 16
     - south, M5
     - x 111.76 to 117.52
   * - ``VDD``, ``VSS``
     - 2
     - M9 straps over the whole height
     - pitch 5.4 um, interleaved

Supply and bumps
----------------

The block has one supply, VDD and VSS at 0.7 V nominal. Its mesh ends on M9 straps 1.6 um wide at a
5.4 um pitch, VDD and VSS interleaved, and the NIC feeds each rail at its bump sites: a 50 um grid for each
rail, each bump taken as its 16 um pad footprint on the straps below it. ``signoff/row_encoder.power.toml``
lists the feed points that the drop analysis uses, written from the floorplan by ``make power-sources``.
The drop inside the block (figures in the README) counts against the NIC's 3%.

Clock latency and skew
----------------------

The top must allow for the block's clock insertion delay. From ``make clock-report`` on the final layout of
the base, in ps after the clock port, taken midway between early and late arrival:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - register arrival, min / mean / max
     - skew
   * - ``core_clk``
     - SS
     - 326.2 / 336.6 / 350.4
     - 24.2
   * - ``core_clk``
     - FF
     - 194.1 / 205.0 / 218.6
     - 24.5
   * - ``hclk``
     - SS
     - 180.8 / 184.5 / 188.7
     - 7.9
   * - ``hclk``
     - FF
     - 106.5 / 110.9 / 114.7
     - 8.3

The ECO changes no cell of this base, so its tree is the base's. The SRAM clock pins arrive 308.1 to
365.3 ps after the port at SS. The port budgets of the constraints follow the mean
register arrival, and the Liberty models carry the arrivals of their corner.

Resets
------

* ``core_rst_n`` must also reset the query engine's sender and the TCP engine's receiver. After a core reset
  the first ingress beat must be a descriptor, and a frame cut by the reset is abandoned by the receiver.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
   * - ``core_rst_n`` alone
     - 4 core_clk cycles
   * - ``hresetn`` alone
     - 2 hclk cycles
   * - both, as at power-up
     - ``hresetn`` low for 4 hclk cycles while ``core_rst_n`` is low

The interface document (section Resets) gives what each reset does and why each length is needed.

Software
--------

* Configure a query by writing ``COLUMNS``, ``PACKET_SIZE`` and the ``COLUMN_c`` registers, then write 1 to
  ``COMMIT``. Check ``COMMIT_REFUSED``.
* Wait for ``COMMIT_BUSY`` to fall before the query engine sends the first beat of the query's result set.
  A commit made while a result set runs takes effect when that result set ends.
* After a reset of the hclk side alone, commit again: a commit cut by the reset may or may not have reached
  the core. Commit again too when ``hresetn`` falls within 12.5 ns after ``core_rst_n`` rises, since the
  block may then take the pair as a reset of both and return to the defaults.
* ``ERRORS`` bits are sticky and cleared by writing 1. ``BATCHES_DROPPED`` counts the batches whose rows were
  lost.

Scan
----

In shift mode ``test_mode`` and ``scan_en`` are 1 and both clocks run at up to 100 MHz from their ports.
There are 16 chains. Chains 0 to 14 hold the core_clk flops and chain 15 the hclk flops. The scan flops have only an inverted output,
so every chain inverts between stages, and a pattern shifted through a chain of N flops comes out inverted N
times.

Views
-----

Two levels are handed over, built on the same frozen floorplan: the base, closed and signed off on the
installed kit, and the ECO of the kit update, taken on the base's routed database (README, Status). Each
set holds the GDS and the netlist without fill, the abstract LEF, one Liberty model for each of SS, TT and
FF, the SPEF of each corner and the SDC of each mode.

.. list-table::
   :header-rows: 1

   * - view
     - base (``make views``)
     - ECO (``make eco-views``)
   * - GDS, netlist
     - ``build/final``
     - ``build/eco/final``
   * - abstract LEF, Liberty, SPEF, SDC
     - ``build/views``
     - ``build/eco/views``
   * - extraction and layer RC
     - the kit's
     - M1 to M7 capacitance 1.10 times the kit's (``make kit-update``)
   * - cells
     - base netlist
     - base plus two slew buffers, two cells resized in place, no xp33 or 333-family cell

The die, core, pins, macros and supply wires of the two levels are the same (``make eco-frozen-check``).
Each Liberty model comes from a session with that corner alone, from the functional constraints without
their ``set_driving_cell`` lines, so the NIC's own drivers count. The models leave out the exceptions that
name ``-through`` or ``-to`` points, so they can be tighter than the block. The abstract LEF keeps every
reserved M7 track free.

Figures that rest on typical-only SRAM views are estimates: every timing path that starts or ends at an
SRAM pin (the staging reads and writes, the packet buffers), the SRAM clock arrivals above, and the SRAM
share of the power and drop, which uses the specification's 3, 2 and 1 mW for each macro.
