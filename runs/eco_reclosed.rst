ECO of the kit update on the re-closed layout
=============================================

The ECO stage of ``runs/eco_first.rst`` ran unchanged on the layout re-closed with the string-start RTL
(``runs/closure_string_starts.rst``, layout of commit 2d5f6f7), with the platform that ``make kit-update``
writes: ``make kit-update eco eco-views`` on 8 threads took 3 minutes 32 seconds, the ECO stage itself 87
s. The base has no banned instance, so the ECO again came down to repair under the new extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - banned instances, base / after the ECO
     - 0 / 0 (netlist and DEF, ``make eco-banned-check``)
   * - cells added, resized, moved or removed
     - none
   * - nets routed again
     - none, and no router marker after the check route and with fill
   * - gcell edges over the adjusted capacity
     - 7, all left from the base's global route
   * - die, macros, pins and supply wires against the base
     - unchanged (``make eco-frozen-check``)

Worst slack by path group, in ps, from the stage's own reports (``build/eco/reports``). Every TNS is 0.

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - group
     - base, kit RC
     - base, updated RC
     - after the ECO
   * - func, SS, setup
     - core_clk
     - +14.0
     - +10.3
     - +10.3
   * - func, SS, setup
     - hclk
     - +427.8
     - +397.9
     - +397.9
   * - func, SS, setup
     - path delay
     - +77.7
     - +61.0
     - +61.0
   * - func, SS, setup
     - asynchronous
     - +714.2
     - +705.4
     - +705.4
   * - func, SS, hold
     - core_clk
     - +24.6
     - +24.2
     - +24.2
   * - func, FF, setup
     - core_clk
     - +195.8
     - +192.5
     - +192.5
   * - func, FF, hold
     - core_clk
     - +11.9
     - +11.5
     - +11.5
   * - func, FF, hold
     - hclk
     - +12.8
     - +12.9
     - +12.9
   * - shift, SS, setup
     - core_clk
     - +5,966.3
     - +5,931.9
     - +5,931.9
   * - shift, FF, hold
     - core_clk
     - +11.9
     - +11.5
     - +11.5
   * - shift, FF, hold
     - asynchronous
     - +41.1
     - +42.9
     - +42.9

The 10% of wire capacitance took 3.7 ps from the worst core_clk setup path at SS and 16.7 ps from the
bus reset's bound (path delay). Every end still met its margin, and the base's repair stage had left slew
and capacitance 20% and 10% under their limits, so the ECO's repair found nothing to change: its layout is
the base's cell for cell, and what differs is the extraction, the SPEF and the timing views. The base's
hold at FF (+11.9 ps) stayed above the ECO's 10 ps margin, where the ECO of the layout of fb2c68c took 55
hold buffers. An earlier ECO run on this RTL, before the base's repair stage handled slew, added two slew
buffers and resized two cells.
