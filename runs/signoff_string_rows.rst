Sign-off of the string-rows layout from a clean checkout
========================================================

``make signoff`` ran from a fresh clone of commit 6611d34 with an empty build folder, started at 06:09 on
2026-12-26. Before its first sign-off started, the clone was fast-forwarded to commit 156c254, which only
adds the routed utilization to ``signoff/pending`` (no input of any build stage changed). The run built the
base to GDS and views, the kit update and its ECO with views, signed off the base and then the ECO with
``--record``, and ran the project's own checks. The layout is that of ``runs/closure_string_rows.rst``: the
final DEF of the clean build equals the one built stage by stage in the build folder byte for byte, and
the two GDS files differ only in the dates of their structure records.

Base
----

::

   signoff run signoff/row_encoder.toml -D build=build --record --out build/signoff
   PASS  slack        45 of 45 items passed, 1934 s
   PASS  ir           2 of 2 items passed, 2067 s
   PASS  clocks       16 of 16 items passed, 4907 s
   PASS  routing      6 of 6 items passed, 5188 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_throughput_pct=98 bench_string_rows_pct=95 synth_cells=1.0486e+05 die_area_um2=51180
   core_area_um2=50187 cell_area_um2=20069 wire_length_um=1.2139e+06 power_mw=210.39 period_ns=0.941
   setup_slack_ns=0.027495 hold_slack_ns=0.009416 timed_endpoints=1.0702e+05 exceptions=15
   excepted_endpoints=770 max_delays_ns=0.941
   SIGNOFF PASS row_encoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - layout of 2d5f6f7 (``runs/signoff_reclosed.rst``)
     - this layout
   * - verdict
     - SIGNOFF OPEN (string-rows goal 81)
     - SIGNOFF PASS (string-rows goal 95)
   * - setup at SS, func
     - +27.9 ps
     - +27.5 ps
   * - hold at FF, func and shift
     - +9.2 ps
     - +9.4 ps
   * - drop at TT, VDD / VSS
     - 1.57% / 1.60% at 207 mW
     - 1.50% / 1.69% at 210 mW
   * - cells by the sign-off's count
     - 95,807
     - 104,855
   * - standard-cell area, placed utilization
     - 17,869 um2
     - 20,069 um2, 62.1%
   * - DRC (107 of 532 windows), LVS, routing
     - clean
     - clean; 0 router violations, 0 opens, 0 shorts
   * - coverage, mutants
     - 99.7% / 99.4%, 30 of 30 and 19 of 20
     - 99.7% / 99.5%, 30 of 30 and 19 of 20

Worst setup paths, func at SS (the report's first path of each group, then the next):

::

   +27.5 ps  core_clk  u_dispatch.g_lane[2].format[3] -> g_lane[2].u_format_lane.first_digits[1]
   +29.0 ps  core_clk  u_ingest.rows[0] -> u_ingest.offsets_full
   +31.5 ps  core_clk  u_fetch.rw_position[49] -> u_fetch.rw_position[48]
   +32.9 ps  core_clk  u_dispatch.g_lane[0].data[28] -> g_lane[0].u_format_lane.first_digits[11]
   +32.9 ps  core_clk  u_dispatch.g_lane[2].format[3] -> g_lane[2].u_format_lane.first_digits[9]
   +67.1 ps  path      hresetn -> u_config_sync.u_host_sync.first_stage
   +85.7 ps  path      hresetn -> u_status_sync.u_host_sync.first_stage
   +518.3 ps hclk      u_ahb_regs.data_word[5] -> ahb_hrdata[2]
   +526.0 ps hclk      u_ahb_regs.data_word[5] -> ahb_hrdata[1]
   +530.1 ps hclk      u_ahb_regs.data_word[5] -> ahb_hrdata[0]

Worst hold paths, func at FF (shift at FF has the same five core_clk paths):

::

   +9.4 ps   core_clk  u_ingest.bank_write_data[232] -> u_staging.u_fixed_0_3.u_macro/wdata_in[40]
   +10.0 ps  core_clk  u_dispatch.port_bytes[53] -> u_dispatch.g_lane_store[0].g_entry[6].entry[100]
   +10.2 ps  core_clk  u_ingest.offset_value[114] -> u_ingest.skid_data[343]
   +10.3 ps  core_clk  u_ingest.bank_write_data[229] -> u_staging.u_string_1_3.u_macro
   +10.5 ps  core_clk  u_length.g_bank[1].g_entry[2].entry[63] -> u_length.g_bank[1].g_entry[4].entry[46]
   +12.2 ps  hclk      scan_in[15] -> u_config_sync.commit_settings[73]
   +13.2 ps  hclk      ahb_hwdata[11] -> u_ahb_regs.live_settings[75]
   +13.5 ps  hclk      ahb_hwdata[12] -> u_ahb_regs.live_settings[76]
   +13.6 ps  hclk      ahb_hwdata[5] -> u_ahb_regs.live_settings[69]
   +13.8 ps  hclk      ahb_hwdata[6] -> u_ahb_regs.live_settings[70]

Hold at FF is +9.4 ps in func and in shift, over the +6 ps that the NIC's flat timing needs, and the flow's
own timer gave +9.5 ps on the same layout.

DRC at further seeds
--------------------

The deck runs on a sample of the die's 532 windows, and ``--seed`` draws others. Seeds 2 to 4 ran in the
build folder with ``signoff run signoff/row_encoder.toml --only drc --seed N -j 4`` (``-j 3`` for seeds 3
and 4), on the same layout:

.. list-table::
   :header-rows: 1

   * - seed
     - windows
     - result
   * - 1 (the whole sign-off)
     - 107 of 532
     - 0 violations
   * - 2
     - 107 of 532
     - PASS, 0 violations
   * - 3
     - 107 of 532
     - PASS, 0 violations
   * - 4
     - 107 of 532
     - PASS, 0 violations

ECO
---

The ECO on this layout changes no cell (``runs/closure_string_rows.rst``), and every corner extracts with
the updated rules, whose M1 to M7 capacitance is 1.10 times the kit's::

   signoff run signoff/row_encoder_eco.toml -D build=build --record --out build/signoff_eco
   OPEN  frozen       0 of 1 items passed, 36 s
   PASS  slack        45 of 45 items passed, 1770 s
   PASS  ir           2 of 2 items passed, 1791 s
   PASS  routing      6 of 6 items passed, 4703 s
   SIGNOFF OPEN row_encoder_eco (not signed off): 28 passed; open: frozen; not applicable: antenna,
   rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - base, kit's extraction
     - ECO, updated extraction
   * - setup at SS, func
     - +27.5 ps
     - +19.2 ps (same path)
   * - hold at FF, func and shift
     - +9.4 ps
     - +10.1 ps (``scan_in[8]`` to ``u_status_sync.holdoff[2]``)
   * - drop at TT, VDD / VSS
     - 1.50% / 1.69% at 210.4 mW
     - 1.51% / 1.72% at 211.2 mW
   * - banned instances
     - 0
     - 0 in the netlist and the DEF

The frozen check stops with "frozen.start is the final layout itself", because the ECO's final DEF equals
the base's byte for byte. It was tried again with signoff 1.6d and stays listed as a tool item.
``make eco-frozen-check`` (die, macros, pins and supply wires against the base) passes, and the ECO's
change log is empty (0 cells added, removed, resized or moved). Every other check passed.

DRC of the ECO's GDS at further seeds, in the build folder with ``-j 3``: seeds 2, 3 and 4 PASS, each on
107 of the 532 windows with no violation.

Own checks
----------

All passed (``make -k`` of the own checks, at the end of the same ``make signoff``, which exited 0 after
11,583 s):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bump model
     - ``signoff/row_encoder.power.toml`` matches the floorplan
   * - layout check
     - all checks passed but 2 open items listed in ``signoff/pending``: start utilization 53.11% against
       48%, routed utilization 62.1% against 60%; SLVT 7.3%
   * - clock report
     - core_clk 24.2 ps of skew at SS and 24.5 ps at FF (limit 75), hclk 7.9 and 8.3 ps (limit 30)
   * - scan shift of the routed netlist
     - PASS, 16 chains, 25,438 flops, 5,490 bits compared over 1,933 cycles
   * - four-state power-up reset
     - PASS, control outputs known from release on
   * - workload at seeds 1 to 8
     - 98 at every seed, goal 95
   * - banned cells in the ECO
     - 0 of 141,908 netlist instances and 0 in the DEF
   * - ECO against the frozen base
     - same die, macros, pins and supply wires
   * - ECO's frozen exceptions
     - the committed list (empty) matches the ECO's change log

Timing of the run on this machine: the base flow, views, kit update, ECO and ECO views took 26 minutes, the
whole sign-off of the base 86 minutes and that of the ECO 78 minutes, with the DRC runs at further seeds
beside them.
