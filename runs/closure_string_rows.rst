Closure of the string-rows RTL on the frozen outline
===================================================

The string-rows changes (``runs/string_rows.rst``) bring the netlist to 104,573 cells and had to close
again in the outline frozen at RTL freeze: the same die and core, macro places and orientations, pin order
and power grid. The layout was built in the build folder with the flow of commit ac996ff, stage by stage,
and then once more from a clean checkout by ``make signoff`` (section Sign-off).

Start utilization
-----------------

.. list-table::
   :header-rows: 1

   * - netlist
     - synthesized cells
     - start utilization of the frozen core (layout check)
     - routed (cells but fill, taps and macros)
   * - RTL freeze (f9f20bb)
     - 88,219
     - 48.03%
     - not recorded
   * - string starts (2d5f6f7)
     - 95,830
     - 50.16%
     - 57.7%
   * - string rows (this layout)
     - 104,573
     - 53.11%
     - 62.1%

Both figures of this layout are over the floorplan's targets (48% at the start, 60% routed, which the
floorplan keeps for later ECOs), and both are listed as open. The outline stays frozen.

Global route
------------

With the flow of 2d5f6f7, global routing left 15 gcell edges over the adjusted capacity against the limit
of 10. Thirteen lay under the bottom end of the fixed-width column of half 1 (x 108.9 to 112.3 um, y 61
to 71 um) and two at its top end (x 102 to 104.3 um, y 205 to 209 um): the wires of the channel between
that column and the string column of half 1, where the pins of both face each other, turn round the
column's ends there, and the cells below and above the column took those gcells at the full density::

   M2              588294        185730           31.57%             2 /  0 /  8
   M4             1055845        404535           38.31%             1 /  0 /  7
   Total          6122414       2122896           34.67%             3 /  2 / 17
   [INFO GRT-9010] 16 gcell edges exceed the adjusted capacity by 17 tracks; all have free tracks.

A blockage with a maximum density of 40% was tried first. The global placer placed the same cells as
without it (the same wire length to the tenth of a micron), and the placement check refused the row-end
and tap cells under it, soft or not. The flow now puts full blockages 10 um deep beyond both ends of the
column, 4 um wider than it on each side, for global placement only, and takes them away before
legalization (commit 47d4be9). Global route then ends with 8 edges over the adjusted capacity, all with
free tracks. The large picture (``doc/layout_large.png``) shows the emptier areas at both ends of the
column.

Detailed route
--------------

The first router call came down to one marker by its eighth iteration, an M5 spacing between two
write-data nets at the pin edge of the half-0 string column (``u_string_0_2`` ``wdata_in[8]`` and
``wdata_in[9]``), and then swung between 1 and 6 markers for over 20 minutes. The run was stopped. A call
now ends after 12 iterations and the next call, with another seed, goes on from the standing wires
(commit ac996ff): 3 markers after call 1 (424 s) and none after call 2 (456 s).

Timing through the flow
-----------------------

The flow's own timer, at SS for setup and FF for hold:

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ps)
     - hold WNS (ps)
     - note
   * - after the tree, repaired
     - +26.8
     - +9.9
     -
   * - global route, repaired
     - +10.9
     - +10.0
     - 8 gcell edges over the adjusted capacity
   * - detailed route
     - +14.8
     - +6.4
     - two calls, no marker
   * - repair on extracted wires
     - +14.9
     - +9.5
     - 770 cells added (hold at a 12 ps margin), 29 resized or moved, 1,595 nets routed again, no marker
   * - final, with fill
     - +14.9
     - +9.5
     - no marker; 31,157 um2 of cells

Clock report of the final layout (``make clock-report``): core_clk 24.2 ps of skew over 25,145 registers
at SS and 24.5 ps at FF (35.2 and 32.2 ps on the layout of 2d5f6f7), hclk 7.9 and 8.3 ps.

The kit-update ECO on this layout (``make eco``) again changed no cell: with the updated extraction the
base has setup +6.0 ps at SS and hold +11.1 ps at FF, no banned cell and no repair to make, so its final
DEF is the base's byte for byte. The sign-off's frozen check cannot compare a layout with itself, and stays
listed as a tool item, with ``make eco-frozen-check`` standing in.
