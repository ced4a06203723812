Release 1.0: the release runs of the base and the ECO
=====================================================

Release 1.0 is commit 6ba3df0. Both release runs ran on it, one after the other, in the build folder that
holds the layout of ``runs/closure_string_rows.rst`` and its ECO, on 2026-12-26 (signoff 1.6d). The base's
final DEF in that folder equals the one that ``make signoff`` built from a clean checkout of 156c254
(``runs/signoff_string_rows.rst``) byte for byte (SHA-256 3a6291ba...), and no input of a build stage or of
the sign-off changed between 156c254 and 6ba3df0. ``make release`` (commit 39284f5) repeats both runs.

Base
----

Started 10:07, ended 11:23 (76 minutes)::

   signoff run signoff/row_encoder.toml --release --out <cache>/s5_release_base
   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 85 s
   PASS  equiv        6 of 6 items passed, 312 s
   PASS  mutants      2 of 2 items passed, 564 s
           note: survivor 94 (control): rtl/dispatch.sv:1148: 'build && starts' inverted ...
   PASS  drc          3 of 3 items passed, 921 s
           note: the deck ran on 107 of the die's 532 windows; --seed draws others
   PASS  rtl          7 of 7 items passed, 942 s
   PASS  lvs          7 of 7 items passed, 1105 s
   PASS  ir           2 of 2 items passed, 1342 s
   PASS  slack        45 of 45 items passed, 1408 s
   PASS  clocks       16 of 16 items passed, 4014 s
   PASS  routing      6 of 6 items passed, 4533 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_throughput_pct=98 bench_string_rows_pct=95 synth_cells=1.0486e+05 die_area_um2=51180
   core_area_um2=50187 cell_area_um2=20069 wire_length_um=1.2139e+06 power_mw=210.39 period_ns=0.941
   setup_slack_ns=0.027495 hold_slack_ns=0.009416 timed_endpoints=1.0702e+05 exceptions=15
   excepted_endpoints=770 max_delays_ns=0.941
   SIGNOFF PASS row_encoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The base is released signed off. With ``--release`` the record check compares the figures with
``runs/signoff.csv`` (from the clean-checkout run) and passed on all 17. The project's own rows in
``signoff/pending`` (string-shapes, start-utilization, final-utilization) are not sign-off checks and did
not enter the verdict; they stay open.

ECO of the kit update
---------------------

Started 11:29, ended 12:50 (81 minutes)::

   signoff run signoff/row_encoder_eco.toml --release --out <cache>/s5_release_eco
   PASS  lock         1 of 1 items passed, 0 s
   ERROR frozen       0 of 1 items passed, 40 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   PASS  drc          3 of 3 items passed, 1073 s
   PASS  lvs          7 of 7 items passed, 1242 s
   PASS  slack        45 of 45 items passed, 1701 s
   PASS  ir           2 of 2 items passed, 1955 s
   PASS  clocks       16 of 16 items passed, 4436 s
   PASS  routing      6 of 6 items passed, 4831 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=211.17 period_ns=0.941 setup_slack_ns=0.019157 hold_slack_ns=0.010137 ...
   SIGNOFF FAIL row_encoder_eco (not signed off): 29 passed; failed: frozen; not applicable: antenna,
   rebuilt, levels, faults

The ECO is not signed off. Every check passed but the frozen check, which is open as a tool item
(``row_encoder_eco:frozen`` in ``signoff/pending``); with ``--release`` an open item fails the run, where
the run of ``make signoff`` gave SIGNOFF OPEN on the same item.

.. list-table::
   :header-rows: 1

   * - figure (release runs)
     - base
     - ECO, updated extraction
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF FAIL on the frozen check alone, 29 checks passed
   * - setup at SS, func
     - +27.5 ps
     - +19.2 ps
   * - hold at FF, func and shift
     - +9.4 ps
     - +10.1 ps
   * - drop at TT, VDD / VSS
     - 1.50% / 1.69% at 210.4 mW
     - 1.51% / 1.72% at 211.2 mW
   * - DRC (107 of 532 windows), LVS, routing
     - clean
     - clean

The figures equal those of the clean-checkout run of 156c254. DRC at seeds 2, 3 and 4 on both levels
(``runs/signoff_string_rows.rst``) ran on the same layouts and was not repeated.

The frozen check, tried again
-----------------------------

Before the release runs the frozen check was run alone on the ECO twice:

* as committed (``--only frozen``): the same stop, "frozen.start is the final layout itself";
* in a scratch copy of the configuration whose ``[frozen]`` start was the base's routed database
  (``build/final/row_encoder.odb``) in place of its DEF: the sign-off's reader stopped with "incompatible
  database schema revision 0.139 > 0.129", since the layout tools write a newer database than the sign-off
  reads. The committed configuration was not changed.

The ECO's final DEF is the base's byte for byte because the kit update needed no cell change on this base
(0 banned instances; setup and hold met with the updated extraction, ``runs/closure_string_rows.rst``).
``make eco-frozen-check`` (die, macros, pins and supply wires against the base) and the ECO's empty change
log stand in; both passed in the clean-checkout run of 156c254, on the same DEF.

Own checks
----------

Not run again for the release: they passed at the end of ``make signoff`` from the clean checkout of
156c254 (``runs/signoff_string_rows.rst``), on the same DEF and netlists.
