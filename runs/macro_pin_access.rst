Staging macro pins off the M5 tracks
====================================

Detailed routing of the netlist of commit 7c2691d stopped with 784 markers, 603 of them on M4 along the pin
edge of ``u_staging.u_string_1_*``, and four router calls did not reduce them (runs/route_dry_run.rst).
The other string column and both fixed columns were clean.

Cause
-----

Each staging SRAM has its signal pins on the pin edge as M4 stubs of 0.024 x 0.024 um, and horizontal M4
supply strips that start 0.048 um inside that edge. A pin is reached from a vertical M5 track through a
V4 cut whose M4 enclosure is 0.046 um wide, and that enclosure must keep 0.024 um from the supply strips, so
the cut has to sit on the outer half of the pin or beyond it. The M5 tracks start at 0.012 um with a
0.048 um pitch. Columns are placed on the site grid (0.054 um), so their pin edges take eight different
offsets against the tracks.

.. list-table::
   :header-rows: 1

   * - column
     - orientation
     - pin edge (um)
     - nearest M5 track outside the edge
     - markers
   * - string, pair 0
     - R0
     - 40.770
     - 0.006 um
     - 0
   * - string, pair 1, older netlist
     - R0
     - 124.956
     - on the edge
     - 0
   * - string, pair 1, commit 7c2691d
     - R0
     - 126.036
     - 0.024 um
     - 603
   * - both string columns at multiples of 0.432 um
     - R0
     - 41.040 and 126.576
     - 0.036 um
     - 3,196
   * - fixed, pair 0
     - MY
     - 25.640
     - 0.004 um
     - 0

The earlier attempt at multiples of 0.432 um took the tracks to start at 0, and so put every R0 edge
0.012 um inside a track instead of on one.

Fix
---

``flow/floorplan.tcl`` now moves each staging column by whole sites, nearest first, until an M5 track lies
on its pin edge or at most 6 nm outside it. One site moves the edge by 6 nm against the track pitch, so
eight steps cover every offset. On the current outline the pair 1 columns moved by three sites to the west
(fixed column 102.546 to 102.384 um, string column 126.036 to 125.874 um), and the pair 0 columns did not
move.

Result
------

``make route`` and ``make finish`` on the netlist of commit 7c2691d (88,017 cells), 8 threads:

.. list-table::
   :header-rows: 1

   * - step
     - before
     - after
   * - global route, repaired: setup at SS / hold at FF
     - +10.5 / +10.6 ps
     - +29.1 / +10.2 ps
   * - detailed route
     - 784 markers after four calls
     - 36 after the first call, 0 after the second
   * - routed and extracted: setup at SS / hold at FF
     - not reached
     - +30.9 / +2.7 ps
   * - final stage (fill, GDS, views)
     - stopped on the markers
     - 0 markers after fill, GDS and views written

The routed design has 28,026 um2 of standard cells (56% of the core), with 8,678 hold buffers added after
the tree. The packet buffers are not moved by the rule. Their pins routed clean, so we did not test whether
they need it.
