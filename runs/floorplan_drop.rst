Floorplan: static drop before the outline is frozen
===================================================

The staging macros draw 35 mW in two pairs of columns, and the first estimate of their drop lay between 3.1%
and 5.9% against the limit of 3% per rail. We measured the drop on the placed floorplan with the planned SRAM
powers (3 mW per 256x128, 2 mW per 128x64, 1 mW per 64x64) and an estimate of the logic's power, and sized
the upper grid from it.

Method
------

``flow/drop.tcl`` runs the drop analysis of the router on the placed database at the typical corner
(0.70 V). Each SRAM draws its planned power. The logic is timed with a toggle rate of 0.1 on every input,
and 30% is added for the clock tree that placement does not have yet. That total is shared out over the
placed cells by area. M8 and M9 get the resistances of the extraction rules (8.4e-3 and 8.9e-3), which the
platform leaves out. Each rail is fed at its bumps, on a 50 um grid with VDD offset by 25 um in x and y
from VSS, and each bump is a source the size of its 16 um pad on the M9 straps (``scripts/power_sources.py``).

The runs used the floorplan stand-in netlist (real ports, the 23 SRAM wrappers and about 7,400 um2 of
synthesized logic). Its arithmetic toggles more than the real units are likely to, so its logic estimate
of 91 to 101 mW is taken as a high case.

Runs
----

.. list-table::
   :header-rows: 1

   * - grid
     - power (mW)
     - VDD drop
     - VSS drop
   * - M6 0.544 um and M8, M9 1.6 um, each net every 10.8 um; M7 joins every 168 tracks
     - 145.8
     - 24.9 mV, 3.55%
     - 17.9 mV, 2.56%
   * - as above, M9 every 5.4 um
     - 145.8
     - 22.5 mV, 3.21%
     - 14.8 mV, 2.11%
   * - as the first, M7 joins every 84 tracks
     - 147.1
     - 22.4 mV, 3.20%
     - 16.1 mV, 2.29%
   * - as the first, M5 every 2.7 um
     - 148.4
     - 16.2 mV, 2.31%
     - 15.9 mV, 2.27%
   * - M6 0.544 um and M8 every 5.4 um, M9 every 10.8 um
     - 147.1
     - 10.9 mV, 1.56%
     - 11.5 mV, 1.64%
   * - M6 0.544 um, M8 and M9 every 5.4 um
     - 147.1
     - 8.7 mV, 1.24%
     - 9.5 mV, 1.36%
   * - M6 0.288 um, M8 and M9 every 5.4 um, M7 every 168 tracks
     - 144.5
     - 9.8 mV, 1.40%
     - 11.1 mV, 1.59%
   * - M6 0.288 um, M8 and M9 every 5.4 um, M7 every 84 tracks (chosen)
     - 147.1
     - 8.8 mV, 1.26%
     - 9.2 mV, 1.32%
   * - chosen grid, channels without blockages
     - 138.0
     - 7.3 mV, 1.04%
     - 7.4 mV, 1.06%

In the first grid the drop peaked at 25 mV in the middle band between the packet buffers, where the placer
packs the densest logic, with 10 to 15 mV over the staging pairs. The M5 straps carried each row's current
10.8 um to the next M6 strap of their net. Halving the M6 and M8 pitch did most of the good, and the M9
pitch the rest. We kept the platform's M6 width of 0.288 um, which costs 0.16 points of drop against 0.544 um
and leaves more M6 tracks for signals.

Via cuts
--------

With the chosen grid each net has 1,320 V6 arrays of 3 cuts (3,960 cuts) and 1,320 V7 arrays of 20 cuts.
At 138 mW the most current in one V6 array is 0.42 mA (0.14 mA a cut), against an average of 0.05 mA a cut.
Halving the M7 pitch from 168 to 84 tracks took 0.14 to 0.27 points off the drop and halved the peak V6
current, for two more M7 tracks in every 168. The kit gives no current limits for ASAP7, so the cut count is
sized by the drop and by keeping the peak near three times the average.

::

   Power: SRAMs 47.0 mW, logic 91.0 mW over 57875 cells, 138.0 mW in all
   Drop on VDD: 7.26 mV, 1.04% of 0.70 V (limit 3.0%)
   Drop on VSS: 7.43 mV, 1.06% of 0.70 V (limit 3.0%)

First full netlist
------------------

The complete RTL (LANES = 4) synthesizes to 85,069 cells and 12,675 um2 of standard cells, twice the plan's
estimate, so the outline at 48% grew to 182.8 x 273.0 um. With the chosen grid and the same method the
estimate is 215.8 mW of logic and 262.8 mW in all.

::

   VDD: 24 bumps, 648 feed points
   VSS: 15 bumps, 405 feed points
   Power: SRAMs 47.0 mW, logic 215.8 mW over 94295 cells, 262.8 mW in all
   Drop on VDD: 9.40 mV, 1.34% of 0.70 V (limit 3.0%)
   Drop on VSS: 13.34 mV, 1.91% of 0.70 V (limit 3.0%)

VSS peaks along the west edge and in the middle band of the east side, which lie 35 to 40 um from the
nearest VSS bump of the assumed grid. The most current in one V6 array is 0.55 mA (0.18 mA a cut).

Not checked
-----------

* The drop on the netlist of the frozen RTL and LANES, which is measured again before the outline is
  frozen.
* The position of the NIC's bump grid against the block. The model centres it on the die, which gives VDD
  24 bumps and VSS 15 on this outline.
* Sign-off's own drop check, which needs the workload's activity and a routed database, and uses the kit's
  resistances rather than those given to the router.
* The SRAMs' internal grids, which their abstract views do not describe. Their current enters at the M4
  supply pins.
