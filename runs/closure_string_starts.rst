Closure of the string-start RTL on the frozen outline
=====================================================

The RTL that starts several strings a cycle (``runs/string_starts.rst``) synthesizes to 95,830 cells, up
from 88,219, and had to close again in the outline frozen at RTL freeze: the same die and core, macro places
and orientations, pin order and power grid. The flow also gained a repair stage on extracted wires, to hold
at least +6 ps of hold at FF for the NIC's flat timing, and larger tree drivers where SRAM clock buffers hang
(``runs/clock_skew.rst``). The layout was built from the committed files of commit d99363b in an emptied build
folder (``make finish views``), and every stage ran once. The repair stage and the final stage were then run
again on the same routed database with the repair stage of commit 2d5f6f7 (below), which is the layout
signed off.

Start utilization
-----------------

.. list-table::
   :header-rows: 1

   * - netlist
     - synthesized cells
     - area with macros (um2)
     - start utilization of the frozen core
   * - RTL freeze (commit f9f20bb)
     - 88,219
     - 24,103.7
     - 48.03%
   * - string starts (this layout)
     - 95,830
     - 25,175.6
     - 50.16%

The outline stays frozen, so the start utilization is now over the 48% that sized it. The layout check
reports it as open, and ``signoff/pending`` lists it. The routed layout holds 57.7% of the core, fill,
taps and macros aside, under the placement ceiling of 60%.

Global route
------------

With the flow of the frozen layout, global routing left 15 gcell edges over the adjusted capacity, against
the limit of 10 that detailed routing takes. Each had free tracks. The router named the tightest area at
(43.3, 75.2) um, over the west string column, where the new word reads of the string banks cross the
column on M5 to M7:

::

   M7              615628        130811           21.25%             0 /  1 /  6
   Total          6009274       1924798           32.03%             2 /  2 / 15
   [INFO GRT-9011] Tightest area (43.3, 75.2) (45.6, 77.5) um: 121% of what detailed routing can fill

Two placements that spread the cells were tried first and not kept. A routability-driven global
placement did not change the target density (0.62) and gave the same layout. A target density of 0.55
spread the logic into the channels and left 43 edges, 22 of them on M7. M7 has already lost every third
track to the reserved bus by obstructions and carries no pin, so its adjustment went from 0.2 to 0.1 (commit
d99363b): 10 edges at the first global route and 7 after repair.

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - note
   * - after the tree, repaired
     - +26.2
     - +10.0
     -
   * - global route, repaired
     - +11.5
     - +10.1
     - 7 gcell edges over the adjusted capacity
   * - detailed route
     - +14.0
     - -0.4
     - 466, 16 and 0 markers after three calls (62, 185 and 410 s)
   * - repair on extracted wires
     - +14.0
     - +11.9
     - 7 slew buffers and 238 hold buffers, 54 cells resized or moved, 597 nets routed again, no marker
   * - final, with fill
     - +14.0
     - +11.9
     - no marker

Hold at FF fell by 10.5 ps between the estimates of global routing and the extracted wires, at the SRAM
write inputs, whose clock branches are tuned at SS. The repair stage takes it back on the routed database
with a 12 ps margin and pads only the ends under it.

A first whole sign-off of this layout, with the repair stage doing hold and setup only, failed its
electrical check on slew at SS, in func and in shift:

::

   FAIL  electrical   11 of 13 items passed, 1618 s
         fail slew/func/SS: 43 pins over; worst rebuffer12856/A 0.372 ns (at most 0.32), rebuffer12855/A 0.3719 ns (at most 0.32)

The pins were the SE inputs of the clock gates and the inverters that feed them, on the test-mode enable.
The constraints hold ``test_mode`` and ``scan_en`` constant in both modes, so the flow's timer saw no
transition on those nets (23 ps at an SE pin where the sign-off read 363 ps), and design repair passed them
by. With the constants lifted the flow read the same 372 ps. The repair stage now runs design repair with
the constants lifted and 20% slew and 10% capacitance margins before the timing repair; that found 19 slew
violations and mended them with 7 buffers and 19 resized cells, and the flow then read 84 ps at the same SE
pin. That run was stopped before its clock, constraint and routing checks, because its layout was to be
rebuilt; its other checks had passed (drop 1.60% on VSS, hold +9.2 ps at FF). On the layout of fb2c68c the same stage had first
padded every end of the repair's choice (2,516 buffers, 5,797 nets routed again, +11.8 ps); padding only the
missed ends took 409 buffers and 879 nets for +10.8 ps.

Clock tree
----------

The clock report of the final layout (``make clock-report``) gives, in ps after the clock port:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - registers
     - arrival min / mean / max
     - skew
   * - core_clk
     - SS
     - 22,363
     - 302.1 / 313.9 / 337.3
     - 35.2
   * - core_clk
     - FF
     - 22,363
     - 188.9 / 199.4 / 221.1
     - 32.2
   * - hclk
     - SS
     - 297
     - 196.6 / 204.6 / 214.9
     - 18.3
   * - hclk
     - FF
     - 297
     - 124.2 / 133.3 / 143.1
     - 18.9

The SRAM balance left the SRAM clock pins 40.2 ps early to 33.8 ps late against the mean register arrival at
SS, outside its 10 ps window. On this layout no SRAM buffer hung on a ``BUFx4f`` driver, so the driver
sizing found nothing to change. The SRAM inputs' hold is what the repair stage mended.
