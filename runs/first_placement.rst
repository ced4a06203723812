First placement of the full netlist
===================================

The complete RTL (LANES = 4) was synthesized with the project's script and taken through the floorplan, the
scan swap, placement and stitching. The netlist has 85,069 cells, 19,940 flops and 12,675 um2 of standard
cells, twice the plan's estimate of 5,800 um2. The outline at 48% of the synthesized area is therefore
182.8 x 273.0 um (core 180.6 x 270.8 um), the placed design fills 53% of the core, and the floorplan check
and the early sign-off run (taps, constraints) pass.

Scan enable in placed timing
----------------------------

On the first of these netlists (84,703 cells) the timing report counted the scan enable paths of the functional mode, because the placement read
the functional constraints with ``scan_en`` left free. In functional operation ``scan_en`` is held at 0, and
sign-off times that mode with the same case analysis, so those endpoints are false there. Over a 3-level
buffer tree from a port with 470 ps of input delay they missed by up to 88 ps and added 190 ns of TNS.
Placement now reads the functional constraints as sign-off does. Leaving ``scan_en`` free is kept for the
stages that repair hold, where the shift paths need it.

.. list-table::
   :header-rows: 1

   * - run
     - WNS at SS (ps)
     - TNS at SS (ns)
     - worst scan enable endpoint (ps)
   * - ``scan_en`` free
     - -432
     - -388
     - -88 (``u_staging``)
   * - ``scan_en`` held at 0
     - -431
     - -198
     - not timed

Worst slack by unit
-------------------

Placed, at SS with 5% OCV on cells and nets, 10% on the SRAMs, 28 ps of setup uncertainty and ideal clocks,
the design misses by 447.7 ps (TNS -132.0 ns):

.. list-table::
   :header-rows: 1

   * - unit
     - slack (ps)
     - endpoint
   * - ``u_ingest``
     - -447.7
     - ``capacity_fault``
   * - ``u_fetch``
     - -291.6
     - ``ow_next``
   * - ``g_lane[0..3]``
     - -267.2 to -279.2
     - ``second_digits``
   * - ``u_dispatch``
     - -232.0
     - ``plan_word[8]``
   * - ``u_length``
     - -217.8
     - ``field_ready``
   * - ``u_packer``
     - -195.9
     - ``advance``
   * - ``u_status_sync``
     - -44.9
     - ``row_count[29]``
   * - ``u_packet``
     - 7.1
     - ``close_allow``
   * - ports
     - 84.1
     - ``row_tvalid``
   * - ``u_staging``, ``u_config_sync``, ``u_ahb_regs``
     - 152 and more
     -

Synthesis already estimated a miss of 398 ps (596 ps with ideal wires), so these paths belong to the RTL,
not to the floorplan. The staging read registers in the channels and the packet buffers meet timing.

Scan chains
-----------

19,938 flops became SDFH cells. The 255 clock gates and the two flops of the reset synchronizer stay as
they are. Chains 0 to 14 hold 1,309 or 1,310 core_clk flops each and chain 15 the 297 hclk flops, and
``scan_en`` reaches every scan flop through three levels of buffers.

Not checked
-----------

Hold, the clock tree and routing were not run. The netlist is that of the RTL on the day of the run, not
the frozen one.
