Gate-ordered scan chains, shared ties and delay cells for hold
==============================================================

Release 1.0 added 9,395 hold buffers at the clock tree stage and 1,277 tie cells at placement. Two thirds of
the hold buffers padded scan links between flops on different gated clock branches, and the ties held the
write masks of the 19 staging SRAMs, one tie a pin. We changed four things in the flow and measured each run
at the clock tree stage, counting the inserted cells with ``scripts/layout_cells.py`` on the floorplan,
placement and tree DEFs and the tree stage's netlist. Runs A and F went on to the final layout.

* Hold repair takes the RVT and LVT delay cells ``HB1xp67`` to ``HB4xp67``, which the bar on fractional
  drives had kept out (commit 179d670; Row encoder plan, section Library plan).
* The chains are stitched by clock gate and then by place (c73c7a0, with the walk by nearest flop from
  b54d83e; Row encoder plan, section DFT).
* Up to 32 pins of one macro share a tie again after the placement repair (72e29d6).
* The outline is sized from the netlist at 48% start (0354932; Row encoder plan, section Floorplan).

Runs
----

Every run used 8 threads. Runs A and F went through ``make``; D, C and E ran the same layout scripts with the
Makefile's environment on a copy of the flow in which only ``frozen_die_area`` was set back to release 1.0's
die (and, for D, the two lines that free the delay cells were taken out).

.. list-table::
   :header-rows: 1

   * - run
     - flow
     - netlist
     - outline
   * - A
     - a8129b1 (release 1.0's flow)
     - release 1.0, 104,878 cells
     - frozen, 185.112 x 276.480 um
   * - D
     - 72e29d6 without the delay cells, chains in bands within a group
     - release 1.0
     - frozen
   * - C
     - 72e29d6, chains in bands within a group
     - release 1.0
     - frozen
   * - E
     - b54d83e
     - release 1.0
     - frozen
   * - F
     - b54d83e
     - today's synthesis, 104,648 cells
     - from the netlist, 194.508 x 290.790 um

Run A reproduces release 1.0 at the tree stage: 9,395 hold buffers, 2,336 clock tree cells, 1,277 ties.
Commit d7b54f9 moved the reservation of the delay cells into a hook of the tool settings. ``make cts`` at
d7b54f9 in a fresh build folder wrote the same netlist and the same tree DEF as run F, byte for byte.

Scan order
----------

The stitch logs the links that cross clock branches (a clock gate or the ungated tree). On release 1.0's
placement the location order crossed on 15,206 of 25,422 links. Grouping by gate took that to 322 there
(331 with bands within a group), and to 320 once placed again (runs E and F)::

   chain  0: core_clk  1676 flops,    5 links across clock branches, ...
   chain 15: hclk       297 flops,    2 links across clock branches, ...
   Scan: 25438 flops in 16 chains, 320 links across clock branches, scan_en through 3 buffer levels

The price is wire. A group of one gate spreads over the area of its unit, so a chain that visits all of it
before the next gate travels further than one that takes every flop on its way. The placed distance of the
scan links, from flop to flop, was 38,987 um in run A, 75,975 um with bands within a group (run C), and
59,181 um with the walk by nearest flop (run E); 267 links in E are over 20 um, against 16 in A.

Hold buffers at the tree stage
------------------------------

.. list-table:: Cells inserted by the tree stage and before (``scripts/layout_cells.py``)
   :header-rows: 1

   * - kind
     - A
     - D
     - C
     - E
     - F
   * - hold buffers
     - 9,395
     - 3,900
     - 2,475
     - 2,223
     - 1,657
   * - hold buffer area (um2)
     - 734.6
     - 313.6
     - 174.0
     - 155.8
     - 123.6
   * - on scan links
     - 6,394
     - 191
     - 164
     - 223
     - 165
   * - into SRAM pins
     - 862
     - 843
     - 521
     - 522
     - 456
   * - behind input ports
     - 2,112
     - 2,186
     - 1,122
     - 855
     - 882
   * - other register paths
     - 27
     - 680
     - 668
     - 623
     - 154
   * - setup buffers (placement + tree)
     - 9,198 (6,904 + 2,294)
     - 9,358 (6,726 + 2,632)
     - 9,358 (6,726 + 2,632)
     - 9,337 (6,764 + 2,573)
     - 9,101 (6,899 + 2,202)
   * - clock tree buffers
     - 2,336
     - 2,437
     - 2,437
     - 2,344
     - 1,584
   * - tie cells in the layout
     - 1,279
     - 101
     - 101
     - 101
     - 101

The causes are taken in order: a hold buffer whose nearest named load is a scan input counts as a scan link,
one that leads to SRAM pins as an SRAM pin, one whose nearest named driver is a port as a port path. The
ordering takes in some buffers that serve more than one path, which is why the last row grows when scan
links fall.

* The gate order alone (A to D) took the scan-link buffers from 6,394 to 191, and the hold buffers from
  9,395 to 3,900.
* The delay cells (D to C) took the rest from 3,900 to 2,475 and their area from 313.6 to 174.0 um2. They
  serve most on the longest pads, the input ports (2,186 to 1,122) and the SRAM write pins (843 to 521).
* The walk by nearest flop (C to E) saved another 252 hold buffers, 21 setup buffers and 93 tree cells, and
  shortened the scan wires by a fifth (75,975 to 59,181 um).
* Run F, on today's netlist and the outline sized from it, has the fewest: 1,657 hold buffers in
  123.6 um2, 82% fewer than release 1.0's 9,395 in 734.6 um2. Its tree also has 752 cells fewer than
  run E's on the frozen die, which we did not trace.

A first set of runs D, C and E left out the tree builder's skew and slew bounds, which the Makefile passes
from the tool settings and the scripts run by hand did not. Their trees had 2,383, 2,383 and 1,500 cells;
the figures above are from the same runs with the bounds.

Ties
----

Placement repair still gives each constant pin a tie of its own (1,277 added), and the stage then shares
them again, 32 pins of one macro on a tie::

   Shared ties: 1178 removed, 38 ties left on macro pins

38 ties hold the 1,216 mask pins of the 19 staging SRAMs, 59 hold constant scan flop inputs and 4 the
reset synchronizer flops, so the layout keeps 101 ties of 1,279. The shared nets are kept whole by dont_touch,
because every later repair would part them again. The flop inputs keep one tie each, because they lie far
apart.

Outline
-------

With ``frozen_die_area`` empty the floorplan sizes the die from the netlist. Run F's floorplan logged::

   Netlist area: cells 15824.9 um2, macros 10814.5 um2
   Die 194.508 x 290.790 um, core 192.348 x 288.630 um, utilization 48.0%
   Staging pairs 62.87 um apart, 1.00 um behind pair 1

Two more floorplans ran on release 1.0's netlist in a copy of the floorplan script that scales the cell
area after reading it, once by 1.0 and once by 0.85, to see whether the 23 macros keep their channels in a
core for a smaller netlist. Both stages ran clean through the pins, taps, scan swap and grid:

.. list-table::
   :header-rows: 1

   * - cell area
     - core (um)
     - die (um)
     - gap between the staging pairs
     - columns at x (um)
     - packet buffers at x (um)
   * - 15,838.3 um2 (release 1.0)
     - 192.402 x 288.630
     - 194.562 x 290.790
     - 62.92 um
     - 17.280, 40.770, 111.888, 135.756
     - 144.882, 176.762
   * - 13,462.6 um2 (15% less)
     - 183.600 x 275.400
     - 185.760 x 277.560
     - 54.12 um
     - 17.280, 40.770, 103.248, 126.738
     - 136.080, 167.960

``scripts/power_sources.py`` wrote a bump model from each of the two floorplans (24 VDD and 15 VSS bumps in
both), and ``scripts/check_floorplan.tcl`` passed every verdict on run F's placed and routed layouts.

Timing
------

Placed timing is read with ideal clocks, setup at SS and hold at FF in both modes; the tree stage's figures
are those after hold repair and legalization.

.. list-table::
   :header-rows: 1

   * - run
     - placed setup WNS / TNS at SS
     - placed hold WNS at FF
     - tree stage setup WNS at SS
     - tree stage hold WNS at FF
   * - A
     - -63.2 ps / -3.6 ns
     - -4.6 ps
     - +26.8 ps
     - +9.9 ps
   * - D
     - -83.0 ps / -11.4 ns
     - -4.2 ps
     - +24.6 ps
     - +10.0 ps
   * - C
     - -83.0 ps / -11.4 ns
     - -4.2 ps
     - +8.0 ps
     - +10.0 ps
   * - E
     - -110.1 ps / -6.0 ns
     - -4.3 ps
     - +27.4 ps
     - +9.3 ps
   * - F
     - -85.2 ps / -4.5 ns
     - -8.7 ps
     - +22.8 ps
     - +10.0 ps

Every changed run places 20 to 47 ps worse than A. The incremental placement after the stitch pulls on the
longer scan links, and we did not separate that from the spread between placements. The tree stage closes
setup in every run. In run C, hold repair took setup from +25.3 to +8.0 ps, because delay cells went onto
ends with little setup room. In D (ordinary buffers), E and F it cost nothing. In E hold ends 0.7 ps under
the 10 ps margin at the tree stage, which the later stages repair.

Routed layout of run F
----------------------

Run F went on through ``make finish`` and the project's own checks::

   global route: 10 s, 0 gcell edges over the adjusted capacity
   global route after repair: 1 s, 1 gcell edges over the adjusted capacity
   global route, repaired: setup WNS 18.0 ps, TNS 0.0 ns at SS, hold WNS 10.0 ps (0 ps TNS) in func_fast, ...
   detailed route call 3: 316 s, 0 violations
   routed: setup WNS 25.3 ps, TNS 0.0 ns at SS, hold WNS 3.4 ps (0 ps TNS) in func_fast, ...
   routed, repaired: setup WNS 25.3 ps, TNS 0.0 ns at SS, hold WNS 12.0 ps (0 ps TNS) in func_fast, ...
   routing violations with fill: 0
   scan shift: PASS, 16 chains, 25438 flops, 5490 bits compared over 1933 cycles
   reset: PASS, control outputs known from release on

``make layout-check`` passed every verdict (47.98% at the start, 54.2% routed, 251 of 25,454 scan links
through inverter pairs, none odd), and ``make power-sources-check`` passed on the committed bump model.
``make clock-report`` passed at both corners, but ``core_clk`` now spreads wider than on release 1.0's
routed layout (24.2 ps at SS there)::

   PASS core_clk skew at SS: 51.9 ps over 25145 registers, limit 75 ps
   PASS core_clk skew at FF: 35.5 ps over 25145 registers, limit 75 ps
   PASS hclk skew at SS: 6.8 ps over 297 registers, limit 30 ps

The sign-off's structure, electrical and slack checks passed on the final layout (``signoff run ...
--only structure,slack,electrical -D build=build``), the shared ties included::

   PASS  structure    7 of 7 items passed, 67 s
   PASS  electrical   13 of 13 items passed, 1360 s
   PASS  slack        45 of 45 items passed, 1362 s
   figures: period_ns=0.941 setup_slack_ns=0.037095 hold_slack_ns=0.010783

Release 1.0 signed off at +27.5 ps of setup and +9.4 ps of hold. The sign-off's clock check (``--only
clocks``), which holds the registers on port paths to 30 ps of the mean arrival and the clock slew to 60 ps,
passed too, despite the wider spread::

   PASS  clocks       16 of 16 items passed, 4873 s

.. list-table:: Cells the layout adds, release 1.0 against run F (``scripts/layout_cells.py``, all stages)
   :header-rows: 1

   * - kind
     - release 1.0
     - run F
     - run F by stage (placement, tree, global route, repair)
   * - hold buffers
     - 13,901 (1,094.1 um2)
     - 3,618 (238.7 um2)
     - 0, 1,657, 1,890, 71
   * - setup buffers
     - 9,230 (623.8 um2)
     - 9,124 (632.6 um2)
     - 6,637, 2,114, 373, 0
   * - clock tree buffers
     - 2,336 (485.8 um2)
     - 1,584 (301.1 um2)
     - 0, 1,584, 0, 0
   * - tie cells
     - 1,277 (55.9 um2)
     - 100 (4.4 um2)
     - 100, 0, 0, 0
   * - all inserted less removed
     - 27,646 (4,230.9 um2)
     - 15,653 (3,178.6 um2)
     -
   * - standard cells in the routed layout
     - 132,501
     - 120,278
     -

Run A, taken through the same stages, reproduced release 1.0's routed figures: 27,646 cells added, 13,901
hold buffers (9,498 on scan links), setup +14.9 ps at SS and hold +9.5 ps at FF in the final stage, and a
``core_clk`` spread of 24.2 ps at SS in the clock report.

Of run F's 3,618 hold buffers, 504 lie on scan links, 768 lead to SRAM pins, 1,330 follow input ports and
1,016 other register paths. Global route added 1,890 of them, against 3,736 in release 1.0.

What failed or went unchecked
-----------------------------

* Run E, on release 1.0's frozen die, stopped in global route with 11 gcell edges over the adjusted
  capacity, where the route stage takes at most 10. All lie in the channel at the pin edge of pair 1's
  west column (x = 108.9 to 110.6 um, y = 61 to 71 um). Run A had 8 such edges on the same die. We did not
  look further, so the new flow is not shown to route on the old die.
* Only runs A and F were routed. F's delay cells routed clean, which is the only proof of their pin access.
  Of the sign-off, only the structure, electrical, slack and clock checks ran on F. The timing views, the ECO
  of the kit update, DRC, LVS, equivalence and the drop analysis were not run on it.
* The wider spread of ``core_clk`` (51.9 ps at SS against 24.2) was not traced to its cause. The tree has
  1,584 cells against 2,336, on a larger core, and the gated branches now hold compact groups of flops.
* The leaf buffers are unknown at the stitch, so the order goes by gate and by place. Links between leaves of
  one gate are not counted.
* Run F mixes three changes with a new netlist and outline, and the placements of A and F differ in more
  than the flow, so the difference between E and F is not the outline's alone.
* The hold buffer causes come from the nearest named cells, not from the repaired timing paths.
* The outline for a cell area 15% smaller was taken through the floorplan only, on release 1.0's netlist
  with its cell area scaled in a copy of the floorplan script, not placed.
