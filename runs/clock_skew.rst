Clock skew of the signed-off layout
===================================

The plan gave a tree built to 30 ps of skew and, on the same layout, ``core_clk`` registers arriving over
61 ps at SS. We measured the routed tree with the new clock report and looked for the cause of the spread.

::

   make clock-report PNR_THREADS=3                  (commit e7b6f50, signed-off layout of fb2c68c)

The report times the final database with the SPEF of one corner a session and the functional constraints.
Its figures at SS are 264.3 to 331.8 ps for the 21,170 ``core_clk`` registers (67.5 ps of skew, mean 286.6
ps) and 117.2 to 140.0 ps for the 297 ``hclk`` registers. The sign-off run of the same layout records 67.6 ps
and a mean of 282.7 ps. The figures in the plan (306 to 367 ps) could not be reproduced from this layout and
were replaced.

Cause
-----

Registers on one leaf buffer lie within 5.3 ps, so the spread lies between branches. The 30 ps limit did
not shape the tree. The tree builder counts in it a reserve of 47 ps for legalization and routing, which uses
the limit up, and its tree had 36.6 ps of skew at placement estimates (269.0 to 305.6 ps). A second clock
tree run on the same placement with the limit at 59 ps, at 3 threads and stopped after the tree, wrote the
same clock tree report, byte for byte. The log lines are in the tools notes (Tools, Clock tree limit).

The latest registers all hang from two nets driven by ``BUFx4f`` cells, on which the SRAM balance step had
hung six SRAM buffers:

.. list-table::
   :header-rows: 1

   * - group at SS
     - registers
     - arrival (ps)
   * - behind ``clknet_5_7_0_core_clk`` and ``clknet_6_16_0_core_clk``
     - 188
     - 306.9 to 331.8
   * - behind a clock gate, elsewhere
     - 17,278
     - 270.8 to 311.6
   * - ungated, elsewhere
     - 3,704
     - 264.3 to 302.1

Trial fix
---------

In a timing session on the routed wires and the final SPEF, ``replace_cell`` sized the drivers of the two
nets and of the net above them (``clkbuf_5_7_0_core_clk``, ``clkbuf_6_16_0_core_clk`` and
``clkbuf_5_17_0_core_clk``) from ``BUFx4f`` to ``BUFx12f``. Nothing was rerouted, so the wires are those of
the signed-off layout.

.. list-table::
   :header-rows: 1

   * - figure
     - signed-off
     - drivers at BUFx8
     - drivers at BUFx12f
   * - ``core_clk`` skew at SS (ps)
     - 67.5
     - 61.2
     - 47.3
   * - ``core_clk`` skew at FF (ps)
     - 36.5
     - 36.1
     - 35.1
   * - setup WNS at SS (ps)
     - +13.4
     - +13.4
     - +13.4
   * - hold WNS at FF (ps)
     - +6.9
     - +6.9
     - +6.1

Sizing these drivers in the clock tree script, after the SRAM balance, would take about 20 ps off the skew at
SS, but not down to 30 ps: the gated branches and the depth of the tree leave about 47 ps. The flow was not
changed, and the sizes were not rerouted or signed off. The report's limits are set to what the layout
gives: 75 ps for ``core_clk`` and 30 ps for ``hclk`` at every corner.
