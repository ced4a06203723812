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

Resets
------

* ``core_rst_n`` must also reset the query engine's sender and the TCP engine's receiver. After a core reset
  the first ingress beat must be a descriptor, and a frame cut by the reset is abandoned by the receiver.
* At power-up both resets are held low together for at least 4 hclk cycles. ``hresetn`` alone must last at
  least 2 hclk cycles and ``core_rst_n`` alone at least 4 core_clk cycles.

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

``make views`` writes the hand-off set of the routed block: the GDS and the netlist without fill
(``build/final``), and the abstract LEF, one Liberty model for each of SS, TT and FF, the SPEF of each
corner and the SDC of each mode (``build/views``). Each Liberty model comes from a session with that corner
alone, from the functional constraints without their ``set_driving_cell`` lines, so the NIC's own drivers
count. The models leave out the exceptions that name ``-through`` or ``-to`` points, so they can be tighter
than the block. The SRAM paths rest on typical-only SRAM views.
