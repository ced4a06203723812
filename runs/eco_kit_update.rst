Kit update: banned cells and 10% more wire capacitance
========================================================

The kit update bans every xp33-drive cell and the AOI333, OAI333, AO333 and OA333 families, and raises
the unit wire capacitance of M1 to M7 by 10% in the layer RC and in the extraction rules. It is taken as
an ECO on the frozen routed layout of commit fb2c68c. We wrote the updated platform with
``make kit-update`` (``eco/kit_update.py`` at commit 462d632) from the installed ASAP7 platform, and
counted the banned cells in the frozen base's final netlist and DEF.

Banned cells
------------

The ban covers 136 cells of the kit's Liberty and LEF files, in all four flavours (L, R, SL and SRAM).
They are listed one a line in ``build/eco/platform/banned_cells.txt``, and appended to the base's
don't-use patterns in ``dont_use.txt``.

.. list-table::
   :header-rows: 1

   * - rule
     - families
     - cells
   * - xp33 drive
     - A2O1A1I, AOI21, AOI22, AOI222, AOI31, AOI311, AOI32, AOI321, AOI33, AOI331, AOI332, AOI333, INV,
       NAND2, NAND3, NOR2, NOR3, O2A1O1I, OAI21, OAI22, OAI222, OAI31, OAI311, OAI32, OAI321, OAI322,
       OAI33, OAI331, OAI332, OAI333 (xp33 each)
     - 120
   * - 333 families
     - AO333 (x1, x2), OA333 (x1, x2), AOI333 (xp33), OAI333 (xp33)
     - 24

AOI333xp33 and OAI333xp33 fall under both rules, so the union is 136 cells. The base's own don't-use
list already bars ``*xp*_ASAP7*``, which is why synthesis and repair never chose an xp33 cell.

Capacitance
-----------

In ``setRC.tcl`` only the ``-capacitance`` of the ``set_layer_rc -layer M1`` to ``M7`` lines is scaled.
The kit's M1 value is a placeholder of 1e-10 (its correlation gave a negative value), so M1 stays
near zero for estimates. The ``set_wire_rc -signal`` and ``-clock`` lines are left as the kit has them.
Our flow overrides the clock wire with the M5 layer RC, which is scaled, and the signal average only
estimates nets that are not routed yet. In the ECO those are the few nets it creates, and they are
extracted with the updated rules once routed.

The extraction rules hold tables for each metal by its neighbours: OVER (planes below), UNDER (planes
above), OVER/UNDER (both) and DIAGUNDER (diagonal neighbours above). Each row gives spacing, coupling
capacitance, fringe capacitance and resistance per unit length. We scaled the coupling and fringe
columns of every row in the tables of Metal 1 to 7, which are 210 tables with 2,005 rows and 3,050 non-zero
values. Spacing and resistance were not changed. The RESOVER tables were not changed either, because
they give resistance by the spacings on either side and hold no capacitance. A table belongs to the
wire whose metal it names, so an M8 wire over M7 keeps the kit's values while an M7 wire under M8 is
scaled, as in the layer RC.

.. list-table:: Capacitance of the kit (old) and of the update (new)
   :header-rows: 1

   * - layer
     - setRC.tcl old
     - setRC.tcl new
     - 30 um wire extracted, old (fF)
     - 30 um wire extracted, new (fF)
   * - M1
     - 1e-10
     - 1.1e-10
     - 2.997
     - 3.297
   * - M2
     - 0.184542
     - 0.202996
     - 1.880
     - 2.068
   * - M3
     - 0.153955
     - 0.169351
     -
     -
   * - M4
     - 0.189434
     - 0.208377
     - 2.008
     - 2.209
   * - M5
     - 0.171593
     - 0.188752
     -
     -
   * - M6
     - 0.176146
     - 0.193761
     -
     -
   * - M7
     - 0.147030
     - 0.161733
     - 2.502
     - 2.752
   * - M8
     -
     -
     - 1.863
     - 1.863

The extracted values come from ``tests/cases/kit_update/extraction.sh``, which extracts a lone 30 um
wire on each of five layers with both sets of rules in OpenROAD. Over all rule entries, new over old
is 1.100000 for M1 to M7 and 1.000000 for M8 and M9, as ``kit_update.py`` prints.

Banned instances in the base
----------------------------

``make eco-checks-cases`` ran ``eco/banned_check.py`` on the frozen base's ``final/row_encoder.v`` and
``final/row_encoder.def``::

   netlist build/final/row_encoder.v: 118696 instances, 0 of banned cells
   DEF build/final/row_encoder.def: 870890 instances, 0 of banned cells
   banned check: PASS: no banned instance

.. list-table::
   :header-rows: 1

   * - cells
     - netlist
     - DEF
   * - xp33 drive (120 cells)
     - 0
     - 0
   * - AO333, OA333, AOI333, OAI333 (24 cells)
     - 0
     - 0
   * - all instances, fill included in the DEF
     - 118,696
     - 870,890

The netlist and the DEF agree cell for cell apart from the 752,194 fill cells, which only the DEF holds.
On a copy with three AOI22x1, two NAND2x1 and one INVx1 instance swapped to their xp33 masters the
check failed with 12 banned instances (6 in each file), and the copies stay in
``build/eco/check_cases/banned`` for the ECO's replacement test.

Checks and what was not run
---------------------------

``make kit-update-test`` passed 8 of 8 cases: the written platform passes its own check and the
extraction probe, and the check fails on copies with the Metal 4 or Metal 7 tables left unscaled, an
M2 resistance scaled, the M5 layer RC unscaled and one banned cell missing from the list. The probe
fails on the Metal 4 copy. ``make eco-checks-cases`` passed 13 of 13 cases. The frozen check failed on
copies with a strap moved, a rail dropped, a macro moved or flipped and a pin moved, and passed on a copy
with one standard cell moved, which it does not judge. The check of the except list failed on a stale
list, on an instance that the base does not have and on a change log without its header.

The ECO itself had not been built, so ``eco-banned-check``, ``eco-frozen-check`` and
``eco-frozen-except-check`` have run only on the base and its damaged copies, and no timing with the
updated rules was run. The base's setup slack of 13.4 ps at SS is small against a 10% rise in wire
capacitance, so the ECO will likely need timing repair as well as the cell replacement.
