Area budget of release 1.0
==========================

Release 1.0 synthesizes to 104,878 cells and 25,442 flops, over twice the hand-off's 48,000, and the NIC
places the block twice. We broke the cells down by unit and by cause so that the next freeze can give back
what the function does not need. No RTL, constraint or flow setting was changed.

Runs
----

* Synthesis of the release 1.0 RTL (commit f617732, RTL unchanged since 6ba3df0) with the unit borders kept
  and optimised across (``make units-synth``, in ``build/units/across``). It gives the flat run's totals
  exactly: 104,878 cells, 25,442 flops and 26,433.071 um2, with the same flop names and the same count of
  each library cell. A second run that keeps each unit inside fixed ports gave 106,670 cells and 25,550
  flops.
* The cell sets of the floorplan, placement, clock tree, global route and repair DEFs and the routed netlist
  of the same build, each compared with the synthesized netlist by ``scripts/layout_cells.py``.

``make area-tables`` writes ``doc/area_units.rst`` and ``doc/area_layout.rst`` from these. The unit script
stops when its totals differ from the flat synthesis report, and was seen to stop on a wrong flop count and
on a cell missing from the libraries. The layout script stops when the cells of the stages do not add up,
and was seen to stop when given the fixed-port netlist.

Results
-------

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - fetch
     - 21,125
     - 4,294
   * - dispatch
     - 24,492
     - 5,716
   * - ingest
     - 12,111
     - 4,025
   * - length
     - 11,088
     - 3,601
   * - format_lane, four
     - 13,631
     - 2,660
   * - packer
     - 9,849
     - 1,323
   * - packet, with its SRAM wrappers
     - 5,425
     - 1,952
   * - staging, with its SRAM wrappers
     - 3,186
     - 1,268
   * - the rest (register slave, crossings, resets, clock gates, top)
     - 3,971
     - 603

The layout adds 27,646 standard cells (the hand-off's 27,623 counted the 23 macros in the synthesized
figure): 13,901 hold buffers, 9,230 setup buffers, 2,336 clock tree cells, 1,521 cells of rebuilt logic,
1,277 ties, 903 port buffers, 682 scan-enable buffers and 179 slew buffers, less 2,383 synthesized cells
that the repair took out. Of the hold buffers 9,498 pad scan links between flops on different gated clock
branches, 2,708 pad the Arrow inputs, whose minimum input delay is 0, and 917 pad the staging SRAM write
pins.

The plan (section Area budget) names the registers that the function does not need, about 20,400 cells,
and the buffering that a change within the block would remove, about 13,000 cells.

Not done
--------

* No change was tried, so every give-back is an estimate.
* A buffer's cause is taken from the nearest named cells, not from the path that the repair saw.
* Timing without the SRAM read registers or the lane stages was not checked.
