First whole sign-off run
========================

We ran the whole sign-off once on the first clean routed layout of the current netlist (commit 859891b,
87,994 cells after synthesis, layout at 8 threads), with 4 cores (``signoff run signoff/row_encoder.toml
-j 4 --record``). It took 74 minutes and at most 13.7 GB. The verdict was SIGNOFF FAIL. Most failures
were rows of ``signoff/pending`` written before the design was routed, under which nothing failed any
more. Four checks had real misses.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
     - what followed
   * - structure
     - 19 unread inputs not listed: ``ahb_htrans[0]``, ``ahb_hwdata[31:14]``
     - no register has a field above bit 13, and only ``htrans[1]`` tells a transfer from an idle cycle
     - listed under ``[[allow]]`` with the reason
   * - crossings
     - 195 crossings with no ``[[crossing]]`` entry
     - the two handshakes, the bus reset into the core's synchronizers, the core reset, and the commit
       register and status snapshot that the handshakes qualify were not described yet
     - six entries, as synchronizer, reset and qualified crossings
   * - electrical
     - 423 ports with no buffer; 7 pins over the 320 ps slew limit at SS and TT
     - the flow buffered no port, and an INVx1 driving eight loads was left at 572 ps after routing
     - placement buffers every port; the global-route stage runs design repair before timing repair
   * - ir
     - 9.07% on VDD, 10.52% on VSS, against 3%
     - see below
     - grid script fixed

Everything else passed: setup at every corner and mode (worst +38.8 ps), hold (worst +1.7 ps at FF),
clocks, exceptions, constraints, routing, DRC on 107 of 532 windows, LVS by trace, equivalence, the
bench, coverage and mutants (30 of 30 and 19 of 20). Power at TT was 207 mW.

::

   OPEN  electrical   8 of 13 items passed, 1924 s
           fail slew/func/SS: 7 pins over; worst _152317_/B2 0.5723 ns (at most 0.32)
           fail port_buffers: 423 ports meet logic with no buffer or pad between
   OPEN  ir           0 of 2 items passed, 2485 s
           fail drop/VDD: 9.0719 % (at most 3), 63.5 mV at u_packet.g_header[0].body[136]$_DFF_P_ (183.033, 148.77)
           fail drop/VSS: 10.516 % (at most 3), 73.6 mV at u_packet.skid_data[136]$_DFF_P_ (183.087, 151.74)

Drop analysis
-------------

The drop map, taken from the check's voltage file in 10 um tiles, had two hot areas, the logic between
the staging pairs (x = 49 to 100 um, up to 63 mV) and the packet unit east of the packet buffers
(x = 150 to 184 um, up to 74 mV). Elsewhere most tiles stayed under 20 mV. Counting the check's via
resistors showed that only seven columns of M2 to M5 via stacks existed across the die. The core grid's M5
stripes were 48 um apart, not 5.4 um: the pin-edge step added to the floorplan script the same day read the
M5 track pitch into the variable ``m5_pitch``, which the grid script reads next. The floorplan had 4,581
M2 to M5 via stacks on both rails, and the rails carried the current sideways over 20 um and more. With the
step's variables renamed, the floorplan has 26,772.

Note that the sign-off drop analysis takes the kit's sheet resistance for M8 and M9 (0.401 ohm a square).
The floorplan estimate in ``floorplan_drop.rst`` used the much lower values of the extraction rules for
those layers, so its 1.34% and 1.91% are not comparable with the sign-off figures.

Not covered
-----------

* DRC ran on 107 of 532 windows, as the check draws them.
* Timing of the SRAM paths rests on typical-only views, so those slacks are estimates.
* The layout of this run is superseded by the fixes above, and by the frozen outline.
