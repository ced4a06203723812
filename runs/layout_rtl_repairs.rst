Layout of the repaired netlist
==============================

The five RTL repairs change dispatch, ingest, fetch, the packet buffers, the packer and the commit
crossing, so the repaired netlist was laid out again on the frozen outline (die 207.144 x 309.690 um) with
the present flow, and the kit-update ECO was taken on its routed database.

Netlist
-------

One synthesis at commit ad1c6f3 gave 129,214 cells and 29,119 flops, 649 cells and 87 flops more than the
second freeze (83 of the flops are the commit register's held copy). The equivalence proof of the placed
netlist against the RTL passed (``make equiv``: EQUIVALENT, exit 0).

Routing
-------

The clock tree stage ended at +19.3 ps setup at SS and +10.0 ps hold at FF, and global routing at 3 gcell
edges over the adjusted capacity with +11.5 ps after its repair. Detailed routing then stopped short::

   detailed route call 1: 101 s, 292 violations
   detailed route call 2: 150 s, 69 violations
   detailed route call 3: 208 s, 63 violations
   detailed route call 4: 302 s, 63 violations

All 63 markers (30 shorts, 12 cut spacing, 17 end-of-line and 4 metal spacing, on M6, V5 and V6) lay in
one patch, x 157 to 174 um and y 51 to 74 um, over the south packet buffer of half 0
(``u_packet.g_buffer[1].g_half[0]``). The congestion map put M6 at 100% there: the macro lies between the
packer and the pins of the half-1 buffer east of it, and M6 is the only free horizontal layer over it. The
repair stage that follows refuses a layout with shorts, so the run stopped there.

We first held back M6 over both half-0 packet buffers in the global router. A quarter left 332 gcell
edges over capacity and a tenth 144, all on M6 over those macros, so the wires have no other way east and
the adjustment was dropped. A scratch call of the router from the 63-marker wires, run to 40 iterations
instead of the flow's 12, cleared every marker at its 17th iteration. The routing stage's last call now
runs to 40 iterations (commit 7c75ad6)::

   detailed route call 3: 208 s, 63 violations
   detailed route call 4: 301 s, 0 violations
   routed: setup WNS 7.3 ps, TNS 0.0 ns at SS, hold WNS 4.3 ps (0 ps TNS) in func_fast

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
     - markers
   * - clock tree, repaired
     - +19.3
     - +10.0
     -
   * - global route, repaired
     - +11.5
     - +10.1
     - 3 edges over the adjusted capacity
   * - routed
     - +7.3
     - +4.3
     - 0
   * - repaired on extracted wires (48 cells added, 21 resized or moved)
     - +7.3
     - +12.0
     - 0
   * - final, with plain fillers (commit 7c75ad6)
     - +7.3
     - +12.0
     - 0
   * - final, with decap fill (commit 988c43b, section Decap fill)
     - +7.0
     - +12.1
     - 0

The final DEF of a full build from a clean clone of commit 7c75ad6 equals this one byte for byte (the
routing stage and those after it ran here with the clock tree stage held, because only the routing script
had changed).

ECO of the kit update
---------------------

The ECO read the base with the updated extraction rules (M1 to M7 capacitance 1.10 times the kit's) and
repaired it in one round on the extracted wires::

   base with updated RC: setup WNS -6.8 ps, TNS -0.0 ns at SS, hold WNS 12.1 ps (0 ps TNS) in func_fast
   repaired on estimates: setup WNS 15.0 ps, TNS 0.0 ns at SS
   round 1: detailed route call 1: 0 violations
   changes against the base: added 1 removed 0 resized 35 moved 8 fillers 107
   banned instances after the ECO: 0
   after the ECO: setup WNS 14.2 ps, TNS 0.0 ns at SS, hold WNS 12.1 ps (0 ps TNS) in func_fast

The eight moved cells of the base are the sign-off's frozen exceptions (``make eco-frozen-except``). On
the base with decap fill (section Decap fill) the same ECO gave::

   base with updated RC: setup WNS -7.2 ps, TNS -0.0 ns at SS, hold WNS 12.1 ps (0 ps TNS) in func_fast
   repaired on estimates: setup WNS 15.1 ps, TNS 0.0 ns at SS
   round 1: detailed route call 1: 0 violations
   changes against the base: added 1 removed 0 resized 40 moved 7 fillers 74
   banned instances after the ECO: 0
   after the ECO: setup WNS 15.1 ps, TNS 0.0 ns at SS, hold WNS 12.1 ps (0 ps TNS) in func_fast

and its seven moved cells are the frozen exceptions now.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make layout-check``
     - all checks passed: start utilization 48.10%, routed 55.5%, SLVT 15.2% of 152,418 cells, 16 scan
       chains over 29,115 flops
   * - ``make clock-report``
     - core_clk 33.8 ps at SS and 28.0 ps at FF over 28,737 registers (limit 75), hclk 8.9 and 6.6 ps
       (limit 30)
   * - ``make scan-sim reset-sim``
     - scan shift passed (16 chains, 29,115 flops, 5,637 bits over 2,172 cycles); control outputs known
       from reset release on
   * - ``make power-sources-check``
     - the bump model matches the floorplan
   * - ``make eco-banned-check eco-frozen-check eco-frozen-except-check``
     - 0 banned instances; the base's die, macros, pins and supply wires kept; exceptions match the change
       log
   * - ``make equiv`` (placed netlist against the RTL)
     - EQUIVALENT, exit 0

Sign-off groups run alone
-------------------------

Before the whole run of the base (next section), the slack group alone took 100 minutes at each level.
``signoff run signoff/row_encoder.toml -D build=build --only slack,electrical -j 4`` on the base, and the
same with ``signoff/row_encoder_eco.toml`` on the ECO level (updated extraction)::

   base  PASS  electrical   13 of 13 items passed, 6108 s
   base  PASS  slack        45 of 45 items passed, 6111 s
   base  figures: period_ns=0.941 setup_slack_ns=0.017091 hold_slack_ns=0.009865
   ECO   PASS  electrical   13 of 13 items passed, 5999 s
   ECO   PASS  slack        45 of 45 items passed, 6006 s
   ECO   figures: period_ns=0.941 setup_slack_ns=0.021913 hold_slack_ns=0.011715

Further groups of the base's sign-off were run alone (``--only crossings,rtl,gatesim,size,structure,
placement,macros,grid,routing,antenna,power,ir,drc,lvs,clocks,sdc,constrained,rebuilt,levels,faults -j 4``)
beside the slack runs, and stopped after 2 hours 35 minutes so that the session could end::

   PASS  size         2 of 2 items passed, 83 s
   PASS  structure    7 of 7 items passed, 114 s
   PASS  crossings    7 of 7 items passed, 611 s
   PASS  placement    4 of 4 items passed, 755 s
   PASS  gatesim      24 of 24 items passed, 2072 s
   PASS  rtl          7 of 7 items passed, 2678 s
           note: not a full proof: 99 of 91009 compare points rest on 20000 random cycles
   PASS  grid         7 of 7 items passed, 3022 s
   PASS  lvs          7 of 7 items passed, 7554 s
   PASS  power        4 of 4 items passed, 7858 s

When it was stopped, DRC had finished 79 windows, the drop analysis had written its VDD result (1.24% in
the analysis log, not yet judged by the check) and was at VSS, and macros, routing, clocks, sdc, constrained,
levels and faults had not reported. These groups, the exception audits and every group of the ECO level
but slack and electrical are unchecked on this layout. rebuilt and antenna had nothing to judge (no
rebuilt view is listed; the kit has no antenna rules).

Whole sign-off of the base, stopped
-----------------------------------

``signoff run signoff/row_encoder.toml -D build=build --record -j 10 --out build/signoff`` was started on
2026-12-28 at commit 0c8a3e6 (the layout above, the final DEF unchanged) and stopped after 5 hours 33
minutes, so that the session could end. Every group that reported had passed::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 109 s
   PASS  size         2 of 2 items passed, 141 s
   PASS  structure    7 of 7 items passed, 216 s
   PASS  bench        16 of 16 items passed, 218 s
   PASS  coverage     5 of 5 items passed, 467 s
   PASS  equiv        6 of 6 items passed, 729 s
   PASS  placement    4 of 4 items passed, 743 s
   PASS  crossings    7 of 7 items passed, 1289 s
   PASS  lvs          7 of 7 items passed, 1561 s
   PASS  gatesim      24 of 24 items passed, 1719 s
   PASS  mutants      2 of 2 items passed, 2527 s
           note: survivor 104 (control): rtl/fetch.sv:123: '(lane.entry == 3'd0) | (lane.row == 8'd0)' stuck at 0, in the logic of u_fetch.rw_lane
   PASS  drc          3 of 3 items passed, 3049 s
           note: the deck ran on 131 of the die's 651 windows; --seed draws others
   PASS  rtl          7 of 7 items passed, 3482 s
           note: not a full proof: 99 of 91009 compare points rest on 20000 random cycles
   PASS  grid         7 of 7 items passed, 5649 s
   PASS  power        4 of 4 items passed, 7932 s
   PASS  electrical   13 of 13 items passed, 10246 s
   PASS  parasitics   3 of 3 items passed, 10260 s
   PASS  slack        45 of 45 items passed, 10272 s
   PASS  corners      11 of 11 items passed, 10273 s
   PASS  macros       15 of 15 items passed, 18115 s

The drop analysis had written its VDD result (worst drop 8.66 mV, 1.24%, in its log) and had not run VSS.
The routing, drop, clocks, sdc, constrained, levels, faults and goals groups had not reported, and no
verdict was written. The survivor of the mutant check is proven to change nothing in fetch
(``runs/mutant_fetch_fresh.rst``).

Where the time goes: the groups up to corners ended within 2 hours 52 minutes, and from then on one
process ran at a time. The exception audit of the functional mode at SS took 2 hours 8 minutes on one core
(04:31 to 06:39 UTC), most of it in the before-and-after timing of the ports (907 in the audit's listing),
and macros reported as it ended. The same audit of the shift mode started then and had reached about the
same point after 21 minutes. At that rate the whole base run
takes about 7 hours 30 minutes on this machine, longer than a working session allows after the build.

Decap fill
----------

Plain fillers of one and two sites took 950,337 of the final layout's 1,113,293 instances, since about
40% of the core's rows are free. The sign-off command sizes the memory of each timing session by the
database that it reads from the DEF (402 MB here), and on this machine (47 GB) that let one session run at
a time. The fill now puts decap cells first, widest first (DECAPx10 to DECAPx1, 22 to 4 sites), and plain
fillers only into the gaps left (commit 988c43b); the placer keeps each gap's threshold flavour. The fill
is then 197,436 instances (360,398 in all), and the decap cells add capacitance between the rails. The
kit's Liberty has no model of the decap cells, so they add no leakage to the power analysis.

``make finish views eco eco-views PNR_THREADS=8`` rebuilt every stage, since the fill list is in the
layout's settings: the floorplan, placement, tree, routing and repair DEFs came out byte for byte as
before, and the routed netlist is unchanged. The router's call after the fill found no marker next to the
decap cells' M1 shapes::

   cleanup call 1: 0 violations
   routing violations with fill: 0
   final: setup WNS 7.0 ps, TNS 0.0 ns at SS, hold WNS 12.1 ps (0 ps TNS) in func_fast

.. list-table::
   :header-rows: 1

   * - figure
     - plain fillers (7c75ad6)
     - decap fill (988c43b)
   * - fill instances
     - 950,337
     - 197,436
   * - final DEF
     - 283 MB
     - 219 MB
   * - database read from the DEF by the sign-off command
     - 402 MB
     - 236 MB
   * - GDS
     - 302 MB
     - 249 MB

The sign-off's DRC group alone (``--only drc -j 6``) passed on the same layout built in a scratch folder,
in 1805 s, on the same 131 of 651 windows, with the same 92,196 unjudged markers in the 13 rules that stock
blocks break. ``make layout-check``, ``clock-report`` (33.8 and 28.0 ps on core_clk, 8.9 and 6.6 ps on
hclk, as before), ``eco-banned-check``, ``eco-frozen-check``, ``eco-frozen-except-check`` and
``eco-checks-cases`` passed on the rebuilt layouts; ``scan-sim``, ``reset-sim`` and ``equiv`` read netlists
that did not change and were not run again.


Whole sign-off of the base with decap fill
------------------------------------------

``signoff run signoff/row_encoder.toml -D build=build --record -j 14 --out build/signoff`` ran on
2026-12-28 from 09:34 to 11:46 UTC at commit 988c43b (the layout of the section Decap fill) and ended with
a verdict::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 102 s
   PASS  design       14 of 14 items passed, 136 s
   PASS  placement    4 of 4 items passed, 173 s
   PASS  bench        16 of 16 items passed, 181 s
   PASS  structure    7 of 7 items passed, 184 s
   PASS  grid         7 of 7 items passed, 258 s
   PASS  coverage     5 of 5 items passed, 416 s
   PASS  crossings    7 of 7 items passed, 511 s
   PASS  equiv        6 of 6 items passed, 615 s
   PASS  lvs          7 of 7 items passed, 1399 s
   PASS  macros       15 of 15 items passed, 1672 s
   PASS  gatesim      24 of 24 items passed, 1682 s
   PASS  electrical   13 of 13 items passed, 2120 s
   PASS  parasitics   3 of 3 items passed, 2138 s
   PASS  slack        45 of 45 items passed, 2150 s
   PASS  corners      11 of 11 items passed, 2153 s
   PASS  drc          3 of 3 items passed, 2309 s
   PASS  mutants      2 of 2 items passed, 2408 s
   PASS  power        4 of 4 items passed, 2644 s
   PASS  rtl          7 of 7 items passed, 2698 s
   PASS  ir           2 of 2 items passed, 3040 s
   PASS  routing      6 of 6 items passed, 3104 s
   PASS  exceptions   3 of 3 items passed, 7897 s
   PASS  constrained  19 of 19 items passed, 7898 s
   PASS  clocks       16 of 16 items passed, 7898 s
   PASS  sdc          23 of 23 items passed, 7899 s
   OPEN  goals        2 of 5 items passed, 0 s
   SIGNOFF OPEN row_encoder (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals open are the three throughput rows listed in ``tb/pending`` (string rows 93, short strings 71,
long strings 93, each against 95); workload (98) and medium strings (96) passed. frozen, antenna, rebuilt,
levels and faults had nothing to judge on this configuration, and record wrote its 18 figures to
``runs/signoff.csv``. Some lines of the reports::

   slack      setup +17.1 ps (func, SS), hold +9.9 ps (func, FF)
   ir         VDD 1.24% (8.65 mV), VSS 1.27% (8.92 mV), at most 3%
   power      229.6 mW on the run test=workload,seed=1, mode func, corner TT (171.5 mW of it in the SRAMs)
   clocks     slew 42.0 ps at TT (at most 60); port skew 15.1 ps on core_clk at SS (at most 47.05)
   mutants    all 30 of 30 caught; control 19 of 20 (survivor 104 in fetch)
   drc        0 judged markers on 131 of 651 windows; 92,196 markers in 13 rules that stock blocks break
   rtl        not a full proof: 99 of 91009 compare points rest on 20000 random cycles

The survivor of the mutant check is proven to change nothing in fetch (``runs/mutant_fetch_fresh.rst``).
The power analysis gives the decap cells no power: its table by instance sums to 182.65 mW in this run,
exactly as in the stopped run on plain fillers. With the smaller database the groups up
to routing ended in 52 minutes, and the two exception audits ran side by side from about 10:10 and ended
together at 2 hours 12 minutes, against 5 hours 33 minutes without a verdict before the fill.

Whole sign-off of the ECO level
-------------------------------

``signoff run signoff/row_encoder_eco.toml -D build=build --record -j 14 --out build/signoff_eco`` ran on
2026-12-28 from 15:00 to 17:43 UTC on the same build (the ECO of section ECO of the kit update on the base
with decap fill; the checkout at commit fdbcd9c, whose layout inputs are those of 988c43b). Every corner
extracts with the updated rules, and the ``[frozen]`` table holds the ECO to the base::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 187 s
   PASS  design       14 of 14 items passed, 190 s
   PASS  placement    4 of 4 items passed, 202 s
   PASS  structure    7 of 7 items passed, 229 s
   PASS  bench        16 of 16 items passed, 238 s
   PASS  grid         7 of 7 items passed, 292 s
   PASS  coverage     5 of 5 items passed, 422 s
   PASS  crossings    7 of 7 items passed, 624 s
   PASS  equiv        6 of 6 items passed, 828 s
   PASS  mutants      2 of 2 items passed, 959 s
   PASS  frozen       5 of 5 items passed, 1115 s
           note: placement: frozen.except allows 7 changes
   PASS  lvs          7 of 7 items passed, 1690 s
   PASS  macros       15 of 15 items passed, 2118 s
   PASS  gatesim      24 of 24 items passed, 2145 s
   PASS  electrical   13 of 13 items passed, 2564 s
   PASS  parasitics   3 of 3 items passed, 2580 s
   PASS  slack        45 of 45 items passed, 2598 s
   PASS  corners      14 of 14 items passed, 2603 s
   PASS  drc          3 of 3 items passed, 2787 s
   PASS  power        4 of 4 items passed, 3136 s
   PASS  rtl          7 of 7 items passed, 3461 s
   PASS  ir           2 of 2 items passed, 3804 s
   PASS  routing      6 of 6 items passed, 4520 s
   PASS  exceptions   3 of 3 items passed, 9750 s
   PASS  constrained  19 of 19 items passed, 9752 s
   PASS  clocks       16 of 16 items passed, 9752 s
   PASS  sdc          23 of 23 items passed, 9753 s
   OPEN  goals        2 of 5 items passed, 0 s
   SIGNOFF OPEN row_encoder_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

The open goals are the same three throughput rows as on the base (the RTL is the same). The frozen group
found no change of pins, pin order or outline, and the placement changes are the seven moved cells that the
exceptions list. Some lines of the reports::

   slack      setup +22.1 ps (func, SS), hold +11.7 ps (func, FF), with the updated extraction
   ir         VDD 1.24% (8.66 mV), VSS 1.28% (8.93 mV), at most 3%
   power      231 mW on the run test=workload,seed=1, mode func, corner TT
   drc        0 judged markers on 131 of 651 windows; 92,192 markers in 13 rules that stock blocks break

The two exception audits ran side by side from 15:42 to 17:43, about 2 hours of the run's 2 hours 43
minutes. Both levels now have a whole sign-off verdict on this layout, SIGNOFF OPEN with only the listed
throughput goals open, so neither is signed off.
