Floorplan: empty macro channels
===============================

The first placements left both staging channels and both packet-buffer channels without a single cell,
although these channels are meant to hold the SRAM wrappers and their read registers. The runs used a
floorplan stand-in netlist with the real ports, the 23 SRAM wrappers under their planned instance names and
about 7,400 um2 of synthesized logic, because the units were not yet complete.

Cause
-----

There were two causes, one behind the other.

* The channels are 15.12 um between macro edges. With a row halo of 0.5 um each side the row pieces in them
  are 14.04 um (260 sites), and ``tapcell -row_min_width 14`` dropped them as too short. The channels had no
  rows at all.
* With the rows back, the partial placement blockages over the channels (``create_blockage -max_density``)
  still kept every cell out. The router's placer treated a 60% blockage, and also a 99% one, as a hard
  blockage, and packed the wrapper logic into the 1.5 um strips between the halo and the blockage.

::

   ROW ROW_367_1 asap7sc7p5t 1080 100170 FS DO 290 BY 1 STEP 54 0 ;
   ROW ROW_367_3 asap7sc7p5t 49680 100170 FS DO 547 BY 1 STEP 54 0 ;
   ROW ROW_367_5 asap7sc7p5t 112158 100170 FS DO 908 BY 1 STEP 54 0 ;

(no row between x = 25.6 and 40.8 um, where staging channel 0 lies)

Fix
---

* ``row_min_width`` is 10 um. It still removes slivers, such as the 1 um gap behind staging pair 1, and
  keeps every channel row. Every row piece starts and ends with a tap cell, because the tap cell also serves
  as the endcap, so no row in a channel is without a tap.
* The channel blockages are gone. The placement density target (0.62) alone keeps the channels at about
  half their area.

.. list-table::
   :header-rows: 1

   * - run
     - rows in channel 0
     - cells in channel 0
     - WNS at SS (ps)
     - TNS at SS (ns)
   * - rows dropped, 60% blockage
     - 0
     - 0
     - not timed on this netlist
     -
   * - rows kept, 60% blockage
     - 607
     - 0 (2,855 in the wall strips)
     - -1159
     - -176
   * - rows kept, 99% blockage
     - 607
     - 0 (2,878 in the wall strips)
     - -1134
     - -245
   * - rows kept, no blockage
     - 607
     - 6,888
     - -126
     - -17

The slack figures are those of the stand-in netlist, whose lane logic is not pipelined like the real
units, so only the difference between the runs means anything.

Not checked
-----------

Routing congestion at the channel mouths has not been measured, because no run has reached global routing
yet. If the channels overflow there, a soft blockage at each mouth is the next thing to try.
