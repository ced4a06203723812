Sign-off of the frozen layout
=============================

After the first whole sign-off (``signoff_first.rst``) we fixed its four misses, froze the RTL and the outline
(commit f9f20bb), and rebuilt the layout from synthesis at 8 threads. Two more faults came up on the way.

* The pin-edge step of the staging columns had also moved the mirrored column of pair 1 four sites into its
  channel, which left 502 rows there under the 14 um that a tapped row needs. The layout check's
  ``row_width`` verdict found it. Columns now step only toward their channel (commit fb2c68c).
* The four-state reset simulation found ``row_tlast`` unknown after reset. The RTL fix went in before the
  freeze (commit f0801c4).

The layout of commit fb2c68c (flow settings and scripts of that commit, RTL of f0801c4) then routed with no
router markers in two calls. Built again in ``build/`` from the same commits, it gave the same netlist, DEF
and views byte for byte; only the GDS differs, in its time stamp.

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
   * - after the tree, repaired
     - +23.1
     - +10.0
   * - global route, repaired
     - +11.1
     - +10.1
   * - routed and extracted (flow)
     - +13.4
     - +6.9

Sign-off run
------------

``signoff run signoff/row_encoder.toml -D build=build/next -j 12 --record``, with the pending list holding only
the project's own row on the locked size limit.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup slack (ps)
     - hold slack (ps)
   * - func
     - SS
     - +181.7
     - +15.8
   * - func
     - TT
     - +260.5
     - +12.7
   * - func
     - FF
     - +304.8
     - +4.2
   * - shift
     - SS
     - +6,714.8
     - +73.8
   * - shift
     - TT
     - +6,799.2
     - +41.9
   * - shift
     - FF
     - +6,844.3
     - +24.5

::

   PASS  crossings    7 of 7 items passed, 164 s
   PASS  coverage     5 of 5 items passed, 187 s
   PASS  mutants      2 of 2 items passed, 399 s
           note: survivor 93 (control): rtl/dispatch.sv:812: 'build && starts' inverted ...
   PASS  drc          3 of 3 items passed, 898 s
           note: the deck ran on 107 of the die's 532 windows; --seed draws others
   PASS  electrical   13 of 13 items passed, 1048 s
   PASS  slack        45 of 45 items passed, 1052 s
   PASS  power        4 of 4 items passed, 1133 s
   PASS  ir           2 of 2 items passed, 1415 s

The drop analysis, fed at the bumps of the plan's 50 um grid, read 11.1 mV (1.59%) on VDD and 1.58% on VSS
at 206 mW at TT, against 9.07% and 10.52% with the faulty grid of the first run.

::

   PASS  clocks       16 of 16 items passed, 2627 s
   PASS  sdc          23 of 23 items passed, 2628 s
   PASS  routing      6 of 6 items passed, 3091 s
   figures: bench_throughput_pct=95 synth_cells=88196 die_area_um2=51180 core_area_um2=50187 cell_area_um2=16625
            wire_length_um=1.0102e+06 power_mw=205.77 period_ns=0.941 setup_slack_ns=0.018786 hold_slack_ns=0.004181
            timed_endpoints=91069 exceptions=15 excepted_endpoints=770 max_delays_ns=0.941
   SIGNOFF PASS row_encoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The verdict is SIGNOFF PASS. The run took 52 minutes on 12 cores and at most 13.9 GB. The worst setup slack
of the run, +18.8 ps, is the 941 ps bound on ``hresetn`` into the core's synchronizers of the bus reset; the
worst register-to-register path at SS has +181.7 ps. The worst hold slack is +4.2 ps at FF. The figures are
in ``signoff.csv``.

From a clean checkout
---------------------

``make signoff`` in a fresh clone of commit b7608dc, with an empty build folder, rebuilt everything from
synthesis to GDS and the views, ran the whole sign-off and then the project's checks in 59 minutes 55 seconds.
It gave the same figures and SIGNOFF PASS (27 passed, the lock not applicable in a clone without the locked
copy), and every project check passed.

Project checks
--------------

``make own-checks`` on the same layout passed every check:

::

   bump model: signoff/row_encoder.power.toml matches the floorplan
   PASS start_utilization: 48.03% of the core from 88219 synthesized cells and macros (24103.7 um2), target 48.0%
   PASS final_utilization: 55.2% of the core (cells but fill, taps and macros), start 48.0%, at most 60.0%
   PASS row_width: 0 of 3746 rows narrower than 14.0 um
   PASS signal_off_reserved: 49128 M7 shapes of 112496 routed nets, 0 on a reserved track
   PASS slvt_share: 7389 of 109289 standard cells SLVT (6.8%), at most 32%
   PASS scan_chains: 16 chains for 16 scan ports, one clock each, 0 scan flops outside them, 0 in two
   PASS scan_polarity: 21479 links traced, 107 through 218 inverters, none with an odd count
   scan shift: PASS, 16 chains, 21463 flops, 5225 bits compared over 1668 cycles
   reset: PASS, control outputs known from release on

On damaged copies of the same layout each check failed as it should: ``make layout-check-cases`` gave
"9 of 9 cases as expected", ``make gatesim-cases`` "all 7 checks acted as they should on the bad
netlists", and the bump model check stopped on a copy of the committed table with one feed point moved by
10 nm.

Not covered
-----------

* DRC ran on 107 of the 532 windows that the check draws, and the SRAMs are black boxes there and in LVS.
* SRAM timing, power and drop rest on typical-only views and the plan's SRAM powers.
* The equivalence and RTL checks compare the functional mode with ``scan_en`` at 0. Shift is covered by the
  scan shift simulation alone, without cell timing.
* The reset simulation covers the power-up reset with idle inputs, not the resets of one domain alone,
  which the RTL testbench covers.
