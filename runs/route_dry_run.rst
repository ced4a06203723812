Dry run of the stages after placement
======================================

We took the netlist of the day through the clock tree, post-tree repair, routing, fill, GDS and the
hand-off views once, to see that the stages run, what they cost, how congestion and hold look and what
breaks. The netlist was synthesized from commit 3751f55 with the edits to ``fetch.sv`` and ``ingest.sv``
that were open at the time (85,980 cells, 21,082 flops, 254 clock gates, synthesis estimate -207 ps), and
placed with the committed floorplan and placement scripts. Each run used 8 threads.

::

   make synth SYNTH_DIR=<build>/synth SYNTH_THREADS=8
   BUILD_DIR=<build> NETLIST=<build>/synth/row_encoder.v THREADS=8 SDC_FILES=constraints/func.sdc \
       $(PNR_RUN) flow/floorplan.tcl                  (then flow/place.tcl)
   BUILD_DIR=<build> THREADS=8 CTS_ARGS=<skew and slew bounds> MODE_SDC=<func.sdc, patched shift.sdc> \
       $(PNR_RUN) flow/cts.tcl                        (then flow/route.tcl and flow/finish.tcl)
   CORNER=SS $(PNR_RUN) flow/views.tcl                (then TT and FF)

The clock tree was bounded to 30 ps of skew and 60 ps of slew at the register pins. These bounds are
options of the tree builder, so they reach ``flow/cts.tcl`` through ``CTS_ARGS``, which is not set in the
committed tool settings yet. The shift constraints were a patched copy, for the reason given below.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - peak memory
   * - synthesis
     - 22 s
     -
   * - floorplan and placement
     - 4 s and 29 s
     - 1.1 GB
   * - clock tree, SRAM clocks, setup and hold repair
     - 1 min 48 s
     - 5.0 GB
   * - global route, repair, detailed route (three calls), extraction
     - 4 min 16 s
     - 6.2 GB
   * - route check, fill, GDS, SPEF, abstract
     - 1 min 17 s
     - 4.3 GB
   * - Liberty views at SS, TT and FF
     - 36, 40 and 34 s
     - 1.4 GB

Setup is at SS in the functional mode, hold at FF in the functional and the shift mode, with 5% OCV,
10% on the SRAMs and the committed uncertainties. Before the tree the clocks are ideal.

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS (ps), func / shift
   * - placed
     - -136.1
     - -56.6
     - not timed
   * - tree built, constraints read again
     - -164.5
     - -100.7
     - -48.4 / -48.4
   * - setup repair (10 passes)
     - -63.6
     - -2.3
     - -48.4 / -48.4
   * - hold repair (10 ps margin) and legalization
     - -63.6
     - -2.3
     - +7.7 / +7.7
   * - global route
     - -79.9
     - -7.6
     - -12.7 / -12.7
   * - global route, repaired
     - -60.7
     - -6.7
     - +7.4 / +7.4
   * - routed, extracted
     - -53.3
     - -3.2
     - +3.1 / +3.1

At TT, timed from the final SPEF with the committed constraints, setup has +133 ps and hold +16.4 ps. Hold
repair added 7,521 buffers after the tree and 3,461 more on the global routes, for the 512 Arrow inputs
with no minimum input delay, the 50 ps hold of the SRAM inputs and the short scan paths. The cell area
grew from 26,207 um2 placed to 27,583 um2 (56% of the core).

Clock tree
~~~~~~~~~~

``core_clk`` has 20,785 sinks under 1,392 buffers, 6 to 9 levels deep, with 54 mm of wire. The tree
builder reported 302 to 325 ps of latency, 22.9 ps of skew and 60.2 ps of slew at the worst register.
``hclk`` has 297 sinks under 27 buffers (156 to 163 ps, 6.4 ps of skew). Against the mean arrival, as the
port budgets take it, the routed design has:

.. list-table::
   :header-rows: 1

   * - corner
     - mean arrival (ps)
     - all 20,808 core_clk registers
     - the 1,362 core_clk registers on port paths
   * - SS
     - 311.9
     - -17.7 to +37.3
     - -9.0 to +21.6
   * - FF
     - 203.2
     - -11.3 to +25.8
     - -4.9 to +18.0

The registers on port paths stay within 30 ps of the mean. The worst clock slew at TT is 46.9 ps, at an
SRAM clock pin (``u_staging.u_fixed_1_2``), against the limit of 60 ps. It is 67.9 ps at SS.

Routing
~~~~~~~

Global routing takes 5 s and uses 29% of the adjusted capacity (M3 36%, M5 33%, M4 32%, M2 24%, M6 22%,
M7 20%). The detailed router needed three calls (103 s, then 18 s and 31 s) to go from 16 markers to none,
and the final stage found none after the fill. The technology LEF has no antenna rules, so the antenna
check found nothing. No signal wire lies on a reserved M7 track, no wire lies above M7, and the floorplan
check of the final DEF passes but for its scan chain test (see below).

Shift constraints stop setup repair
-----------------------------------

With the committed ``shift.sdc`` the first setup repair after the tree was taken back whole: the
repair is judged by the worst slack, and the worst path was one it could not mend.

::

   hresetn -> u_status_sync.u_host_sync.first_stage   shift mode   slack -2275 ps
   hresetn -> u_config_sync.u_host_sync.first_stage   shift mode   slack -2231 ps

``hresetn`` feeds the two synchronizers that carry it to ``core_clk``. In shift mode its input delay is
the shift budget of 3,000 ps on ``hclk``, while the crossing bound from ``hclk`` to ``core_clk`` stays
941 ps, so no layout can meet it. In functional mode the same path has the 470 ps reset budget and meets.
These are the only two failing shift endpoints. For the dry run we held the bus reset released in shift
mode, in a copy of ``shift.sdc`` with one line after the ``scan_en`` case analysis:

::

   set_case_analysis 1 [get_ports hresetn]

.. list-table::
   :header-rows: 1

   * - shift constraints
     - after setup repair, WNS (ps)
     - TNS (ns)
     - shift setup, worst (ps)
   * - committed
     - -159.1 (repair taken back)
     - -89.3
     - -2275
   * - ``hresetn`` held at 1 in shift mode
     - -63.6
     - -2.3
     - +766 at TT

Until the constraints change, ``make cts`` and ``make route`` run with the committed file and leave
setup as it was after the tree.

SRAM clocks
-----------

The SRAM clock pins are taken off ``core_clk`` before the tree is built and joined to the register tree
after it. Joined straight to the nearest leaf, two SRAMs of 25 fF a pin slowed the leaf to 383 ps of slew,
and the SRAMs spread from 147 to 510 ps of latency. Each SRAM now has a clock buffer of its own near its
pins, fed from the tree net above the leaf of its nearest register. Three SRAMs were then 55 ps early,
because their nearest registers hang from short branches, and the rest about 30 ps late, because the
buffer drives two SRAM pins. A balance step moves each buffer whose SRAM is more than 10 ps from the mean
register arrival to the nearby tree net, one or two levels above the leaves, that makes up the difference
best.

.. list-table::
   :header-rows: 1

   * - SRAM clocks
     - arrival at SS against the mean register (ps)
   * - on the nearest leaf
     - not measured (leaf slew 383 ps, latency 147 to 510 ps over both corners)
   * - own buffer on the nearest register's branch
     - -54.9 to +46.5
   * - after the balance step (21 of 23 buffers moved)
     - -4.1 to +39.7

The two SRAMs of packet buffer A stay 30 ps late, because no register lies within the 30 um search radius
of their pins.

Layer adjustments
-----------------

The congestion map of the repaired design (track use of each gcell on its busiest layer, drawn by
``flow/congestion.py`` from the guides) shows one pattern. Over the staging columns the SRAM obstructions
take M1 to M4, so M6 is the only horizontal layer there, and its rows over the columns reach 80 to 100% of
their tracks. Seven of the ten busiest gcells lie over the staging columns, the others in the logic north
of the pairs (81.5, 204.6 um), in the east channel (163.0, 130.5 um) and beside pair 1 (100.9, 142.5 um),
all on M6. No gcell passes 80% of its tracks on any other layer.

.. list-table::
   :header-rows: 1

   * - adjustments (on the database after the tree)
     - overflow (gcell edges)
     - tightest gcell (share of what detailed routing fills)
     - die above 100%
   * - none
     - 0
     - 124%
     - 6.1%
   * - 0.25 on M2 to M7
     - 1,331 (1,310 on M6)
     - 113%
     - 1.1%
   * - M2 0.5, M3 0.25, M4 to M7 0.2
     - 98 (86 on M6)
     - 115%
     - 3.2%
   * - as above, M6 0.1
     - 1 (M6)
     - 125%
     - 3.9%
   * - as above, M6 none (chosen)
     - 0
     - 128%
     - 3.9%

M6 therefore gets no adjustment. M2 gets 0.5, because global routing uses only 12% of it and detailed
routing needs it for pin access. M3 to M7 get 0.2 to 0.25, which in the first global route brought the
gcells over 80% of their tracks on M3, M5 and M7 from about 5,000 to none. The repaired design ended with four gcell edges over the
adjusted capacity, each with free tracks, and lower adjustments moved such single edges around rather than
removing them. The router does not stop on these, so the routing script stops on more than ten and lets
fewer pass. A run with 0.9 on every layer was stopped there.

Detailed route markers
----------------------

Markers that the router could not clear sat over the pair 1 fixed column, where M6 carries every
horizontal wire. In the first runs one call left 41 markers, and three further calls in the same session
brought them only to 23. Calls started from the saved database cleared the 23 at once and the 41 in two. The routing stage now
calls the router up to four times with a new seed each time, and the final stage starts with a call from
the saved database. In the last run the routing stage itself reached no markers.

Views and GDS
-------------

* The abstract writer blocked all of M7 with one obstruction over the die. The final stage replaces it
  with 958 strips between the 959 reserved tracks, each a minimum spacing clear of them.
* The Liberty views come from a copy of the functional constraints without ``set_driving_cell``, one
  corner a session. Without the input drivers, input paths read faster: hold at FF reads -2.4 ps in the
  view session against +3.1 ps in the flow, and +3.7 ps against +16.4 ps at TT. The writer leaves out
  exceptions with ``-through`` or ``-to``, so the models may be tighter than the block.
* The SPEF of the three corners are one extraction, because ASAP7 has one set of rules.
* The GDS merge keeps the pins on datatype 251, as the platform's layer map gives them, and the three SRAM
  cells empty. No datatype 16 occurs, so no pins are copied.
* Fill with the RVT fillers alone was refused next to the SLVT cells. The fillers of all three flavors
  are used now.
* A plain extraction does not time the design in the same session: the first final report read 179 ps of
  clock latency, without wires. The final timing is now read from the SPEF just written.

The make targets on the newer netlist
-------------------------------------

``make views`` then ran the whole chain from synthesis, in a build folder of its own, on the RTL of commit
8ac9762 (88,017 cells, synthesis estimate +2 ps), with the committed constraints and no bounds on the
tree. It stopped in the final stage, 6 min 32 s in. The clock tree and repair ran (setup -77.4 ps and
-0.7 ns after repair, hold +3.6 ps), and global routing had nine and then seven gcell edges over the
adjusted capacity. Detailed routing left 527 markers after four calls, and the call from the saved
database 521, so extraction refused the shorts.

::

   detailed route call 1: 61 s, 557 violations
   detailed route call 4: 81 s, 527 violations
   cleanup call 1: 521 violations

496 of the markers are on M4 at x = 126.08 to 126.12 um, along the whole pin edge of the pair 1 string
column (``u_staging.u_string_1_*``, spacing, end-of-line and shorts against the SRAMs and their M4
supply pins). The outline of the newer netlist is 1.08 um wider, which moved that column from
x = 124.956 um to 126.036 um. Macro columns are snapped to the site width (0.054 um) in x, and only in y
to the M4 pitch, so the pin edge now lies half an M5 pitch (0.024 um) off the M5 tracks, where before it
lay on one. We take this offset to be the cause, but have not proved it.

Not checked
-----------

* No sign-off check was run on the result, and KLayout's DRC, LVS, the drop analysis and the equivalence
  of the routed netlist were not run either.
* The floorplan check fails its scan chain test on every database after repair. Setup repair put
  inverter pairs into 180 links of the chains, in all 16 of them, and the check follows buffers only. A
  trace through buffers and inverters found every chain whole, from ``scan_in`` to ``scan_out``, with an
  even count of inverters on every link.
* Shift setup at SS is not part of the repair scenes, and was only read at TT.
* The make targets use the committed shift constraints, and set no bounds on the tree until
  ``CTS_ARGS`` is given in the tool settings. Their views were not reached in the run above.

Current netlist: timing met at global route, router markers at one column
-------------------------------------------------------------------------

The committed flow (``make finish``) on the netlist of commit 7c2691d met setup and hold at global route,
but detailed routing stopped with markers that four calls did not reduce, so the finish stage had no clean
layout to extract.

::

   after hold repair and legalization: setup WNS 25.8 ps, TNS 0.0 ns at SS, hold WNS 9.8 ps in func_fast
   global route, repaired: setup WNS 10.5 ps, TNS 0.0 ns at SS, hold WNS 10.6 ps in func_fast
   detailed route call 1: 52 s, 784 violations
   detailed route call 4: 73 s, 784 violations

Of the 784 markers, 603 lie at x = 126 um, on M4, along the pin edge of the string column of staging pair 1,
which is placed R0 at x = 126.036 um. The other R0 column (string column of pair 0) and the MY columns were
clean. Moving every column origin to a multiple of 0.432 um (a common multiple of the site width and the M5
pitch) made it worse, with 3,196 markers at both R0 string columns (x = 41 and 127 um), so that change was
not kept. The cause, most likely the access of the R0 columns' M4 pins from the M5 tracks, is not found
yet, and the current netlist has no routed layout.
