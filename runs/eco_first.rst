First ECO of the kit update
===========================

The kit update bans every xp33 cell and the AO333, OA333, AOI333 and OAI333 families, and raises the wire
capacitance of M1 to M7 by 10% in the layer RC and the extraction rules. We took it as an ECO on the frozen
routed layout of commit fb2c68c, with the platform that ``make kit-update`` writes (``runs/eco_kit_update.rst``)
and the ECO stage of commit 2278d2c (``make eco``, then ``make eco-views``). The base has no banned instance,
so the replacement of banned cells had nothing to do on it, and the ECO came down to timing repair under
the new extraction.

What the stage does
-------------------

* It reads the frozen final database with the updated layer RC, extracts it with the updated rules and
  reports setup and hold by path group before it changes anything.
* It removes the fillers, opens an incremental global route, and replaces every banned instance. A cell
  whose family has a legal size is resized to the smallest one. Otherwise it is decomposed: into the
  non-inverting or inverting twin and an inverter where that twin is legal (AOI32 into AO32 and INV), or
  into a gate for each input group and one across the groups (AO333 into three AND3 and an OR3). A2O1A1I
  and O2A1O1I become AO21 and NAND2, and OA21 and NOR2.
* It repairs slew, capacitance and fanout, then setup and hold with the base's 10 ps hold margin, in both
  modes at SS and FF. The repair keeps to sizes and buffers, and pads only the ends under the margin.
* Cells that stand as in the base are locked while the new and resized cells are legalized. The wires of
  every net on a new, removed, resized or moved cell, and of every net that changed on a pin, are taken
  out, and only those nets are routed again, globally and then in detail.
* It fills, writes the database, DEF, netlist, GDS (with the base flow's merge), SPEF of each corner with
  the updated rules, SDC of each mode and a change log (``build/eco/final/changes.tsv``), and reports
  timing again.

Results
-------

``make eco`` took 77 to 98 s on 8 threads, and ``make eco-views`` 92 s. The timing of the base with the
kit's RC, which runs once before them, took about half a minute. Each rerun of the ECO gave the same
database byte for byte.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - banned instances, base / after the ECO
     - 0 / 0 (netlist and DEF, ``make eco-banned-check``)
   * - cells added
     - 55 hold buffers (BUFx2)
   * - cells resized
     - 2 hold buffers of the base, BUFx2 to BUFx4
   * - cells moved
     - 1, one of the two resized buffers (hold15903, by 0.108 um)
   * - cells removed
     - 0
   * - fillers taken out or put in where the new cells went
     - 405
   * - nets rerouted
     - 114
   * - router markers after the route and with fill
     - 0 and 0
   * - gcell edges over the adjusted capacity
     - 1, a marker left from the base's global route (the router says so, GRT-1279)
   * - function against the frozen netlist
     - equal at all 56 pins and ports that the change reaches (``make eco-function``)
   * - die, macros, pins and supply wires against the base
     - unchanged (``make eco-frozen-check``)

Worst slack by path group, in ps, from the stage's own reports (``build/eco/reports``). The base with the
kit's RC is timed from the base flow's SPEF. Every TNS is 0 and no end fails in any column.

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - group
     - base, kit RC
     - base, updated RC
     - after the ECO
   * - func, SS, setup
     - core_clk
     - +13.4
     - +3.1
     - +3.1
   * - func, SS, setup
     - hclk
     - +523.0
     - +506.5
     - +506.5
   * - func, SS, setup
     - path delay
     - +180.1
     - +173.4
     - +173.4
   * - func, SS, setup
     - asynchronous
     - +739.6
     - +733.5
     - +733.5
   * - func, SS, hold
     - core_clk
     - +15.2
     - +16.8
     - +19.4
   * - func, FF, setup
     - core_clk
     - +204.5
     - +201.1
     - +201.1
   * - func, FF, hold
     - core_clk
     - +6.9
     - +6.9
     - +10.1
   * - func, FF, hold
     - hclk
     - +9.3
     - +11.5
     - +11.5
   * - shift, SS, setup
     - core_clk
     - +6,003.7
     - +5,973.1
     - +5,973.1
   * - shift, FF, hold
     - core_clk
     - +6.9
     - +6.9
     - +10.1
   * - shift, FF, hold
     - asynchronous
     - +26.4
     - +26.8
     - +26.8

The full tables, with the hclk, path delay and asynchronous groups of every mode and corner, are
``base_rc.rpt``, ``updated_rc.rpt`` and ``after_eco.rpt``. The 10% of wire capacitance took 10.3 ps of
setup from the worst core_clk path at SS, which still meets, so setup repair found nothing to do. Hold at
FF did not get worse, but 52 ends were under the 10 ps margin, and 55 buffers brought them to +10.1 ps.
The timing views give +3.1 ps of setup at SS and +10.1 ps of hold at FF, and a clock slew of 45.7 ps at TT
against the 60 ps limit.

Sign-off checks
---------------

``signoff run signoff/row_encoder_eco.toml --only frozen,placement,routing,parasitics,slack,electrical -j 8``
ran on this layout in 21 minutes. Placement, routing (no open, short or rule violation on 112,665 nets),
parasitics, slack (45 of 45) and electrical (13 of 13) passed. Frozen failed on its first except list,
which held the fillers and the buffer resized in place (see below). With the list that the change log now
gives, which holds the moved buffer alone, ``--only frozen`` was run again and passed 5 of 5 items in 255 s.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup slack (ps)
     - hold slack (ps)
   * - func
     - SS
     - +12.9
     - +20.2
   * - func
     - TT
     - +153.7
     - +16.5
   * - func
     - FF
     - +205.8
     - +6.4
   * - shift
     - SS
     - +653.0
     - +20.2
   * - shift
     - TT
     - +749.0
     - +16.5
   * - shift
     - FF
     - +800.4
     - +6.4

The sign-off's hold at FF (+6.4 ps, at an SRAM write-data pin) is under the stage's +10.1 ps, as on the
frozen layout (+4.2 against +6.9). Its setup at SS (+12.9 ps, a staging-to-dispatch path) is above the
stage's +3.1 ps.

Traps met
---------

* Hold repair at first padded 2,193 buffers and resized 275 cells for those 52 ends, because the layout tool's
  repair also pads ends that already meet the margin. With that turned off (``ECO_HOLD_ARGS``) it took 55.
* Taking out the wires of every net of a cell whose connections changed also took the clock nets of the
  registers behind the hold buffers: 510 nets, and 11 gcell edges over the adjusted capacity, above the
  base's limit of 10. Only the nets of the pins that changed are now rerouted (114 nets, no new overflow).
* Two path group names hold a space, and the timer splits a bare name into words, so the group
  reports of the first run gave the hclk figures for them. The names are now passed as lists.
* The sign-off's frozen check counts neither fill nor a cell resized in place as a change, and it fails
  on an exception that matches no change. The first except list, written from every removed, moved and
  resized cell of the change log, failed on 291 fillers and one buffer resized in place. The change log
  still lists them, the except list now leaves them out, and a cell that was resized and moved is logged
  under both kinds.
* DRT-1231 (a pin without access) did not come up. The stage would take out the wires of the nets it names
  and route again.

Replacement test
----------------

``make eco-replace-test`` damages a copy of the frozen layout with 50 banned cells of the same function:
18 swaps to xp33 sizes of nine families, 8 cells widened to AO333 and OA333 by tying the new pins to pins
of their groups, and 24 xp33-only inverting cells (AOI32, AOI222, OAI222, AOI331, OAI331, AOI333, OAI333,
OAI32, AOI311, AOI321, A2O1A1I, O2A1O1I) followed by an inverter. It runs only the replacement and the
legalization on it, and compares the netlists by Liberty functions at every unchanged cell, register pin
and port that the changed cells reach, over all input values.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - banned instances, damaged copy / after the replacement
     - 50 / 0 (18 resized, 32 decomposed into 94 cells), placement legal
   * - damaged copy against the frozen netlist
     - equal at 75 points
   * - replaced against the damaged copy
     - equal at 69 points
   * - a decomposed AND3 made an OR3
     - fails, as it must
   * - the damaged netlist given as the result
     - fails on the banned cells left, as it must

A first version of the damage took OA33 to OAI32 by dropping an input, and the check found the two ends
whose function that changed.

What was not checked
--------------------

* The replacement has not run on the real base with routing, because the base has no banned instance;
  the test stops before timing and routing.
* The function check compares the cones of the changed cells. It does not prove the whole netlist, and it
  would report a swap of like pins as a difference. The equivalence checker was not run on the ECO netlist.
* Setup at SS has 3.1 ps left in the stage's own timing.
* Antenna rules, the DRC deck, LVS, the clock, power and drop checks and the rest of the sign-off were
  not run on the ECO layout.
