Placed setup at SS: from -448 to -37.5 ps
=========================================

The first placement of the full netlist missed SS setup by 447.7 ps (TNS -132.0 ns). Synthesis already
estimated a miss of 398 ps, so the cause was the RTL, not the floorplan. Synthesis relaxes the whole clock
when its worst path misses by far (it then maps most cells to RVT and lets every path miss by as much), so
the deepest paths were mended first and the rest re-read after each round.

Causes and fixes
----------------

* ``ingest``: the 16-column capacity sum was a chain of eight adders behind per-column selects (about 44
  levels). It is now one masked adder tree, then three capacity flags that are written every cycle and ORed
  in the decide step.
* ``fetch``: a half select with fanouts of 87 and 55 fed the address adders, and the lane decisions were
  chained. Each walker copies the batch's column shape when it moves to a half, keeps positions in
  registers, and resolves each lane's queue pick and row-back source one-hot when a group loads.
* ``dispatch``: the head pointer was decoded by adds and compares every cycle. The decoded head now sits in
  per-lane registers and items are picked by one-hot masks.
* ``length``: decimal width is read from compare edges, the packet close sums are single masked sums, and
  row-end masks are settled before the sum register.
* Lanes, packer, packet, status: a shallower first conversion stage, a plain select for the packer's take
  update, a countdown for the packet close, and 16-bit counter halves.
* Top: the gates on ``arrow_tready`` and ``row_tvalid`` take a reset synchronizer of their own, without the
  test-mode bypass, because the core's synchronizer drives every synchronous reset.

Every change kept the units' outputs cycle for cycle (unit testbenches ran the old and new module side by
side), and the workload figure stayed at 95.

Results
-------

Global placement with ideal clocks, SS, 5% OCV, 28 ps of setup uncertainty, scan flops in (``make place``).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - cells
     - synthesis estimate (ps)
     - WNS (ps)
     - TNS (ns)
     - worst endpoint
   * - first placement
     - 031bea6 and uncommitted front units
     - 85,069
     - -398
     - -447.7
     - -132.0
     - ``u_ingest.capacity_fault``
   * - after the first round
     - f8135dd and the port synchronizer change
     - 87,987
     - +6.6
     - -61.7
     - -2.33
     - ``u_fetch.field[103]``
   * - synthesis aimed 30 ps inside the clock (not kept)
     - same RTL
     - 87,373
     - -4.2
     - -111.7
     - -2.75
     - ``u_ingest.capacity_fault``
   * - after the second round
     - 74b2578
     - 88,017
     - +2.0
     - -37.5
     - -0.26
     - ``u_packer.advance``

Aiming synthesis 30 ps inside the clock moved the netlist rather than tightening it, so the script was left
as it was. Placed results move by 20 to 50 ps between runs with small changes, so the last row is within
the milestone's 5% of the period (-47 ps) but without margin. Worst slack by unit in the last run:

::

   u_packer             -37.5  u_packer.advance
   u_ingest             -27.3  u_ingest.fill_marker
   u_fetch              -24.8  u_fetch.field[181]
   g_lane[0]            -22.1  g_lane[0].u_format_lane.second_digits[24]
   u_length              -7.4  u_length.field_ready
   u_dispatch            24.5  u_dispatch.g_lane[2].data[104]

Not run here: the clock tree, hold at FF, the shift mode and routing.
