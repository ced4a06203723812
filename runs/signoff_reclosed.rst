Sign-off of the re-closed layout and of its ECO
===============================================

Both levels were signed off on the layout of commit 2d5f6f7 (``runs/closure_string_starts.rst``): the base
on the installed kit, and the ECO of the kit update on the base's routed database
(``runs/eco_reclosed.rst``). Each is a whole run with ``--record`` on 12 cores, one after the other.

Base
----

``signoff run signoff/row_encoder.toml -D build=build -j 12 --record --out build/signoff``, 67 minutes.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 49 s
   PASS  design       14 of 14 items passed, 52 s
   PASS  structure    7 of 7 items passed, 65 s
   PASS  bench        16 of 16 items passed, 93 s
   PASS  crossings    7 of 7 items passed, 186 s
   PASS  coverage     5 of 5 items passed, 191 s
   PASS  equiv        6 of 6 items passed, 211 s
   PASS  mutants      2 of 2 items passed, 464 s
   PASS  lvs          7 of 7 items passed, 621 s
   PASS  gatesim      24 of 24 items passed, 723 s
   PASS  rtl          7 of 7 items passed, 837 s
   PASS  grid         7 of 7 items passed, 849 s
   PASS  placement    4 of 4 items passed, 946 s
   PASS  macros       15 of 15 items passed, 973 s
   PASS  drc          3 of 3 items passed, 990 s
   PASS  power        4 of 4 items passed, 1229 s
   PASS  electrical   13 of 13 items passed, 1318 s
   PASS  parasitics   3 of 3 items passed, 1321 s
   PASS  slack        45 of 45 items passed, 1328 s
   PASS  corners      11 of 11 items passed, 1328 s
   PASS  ir           2 of 2 items passed, 1626 s
   PASS  exceptions   3 of 3 items passed, 3591 s
   PASS  constrained  19 of 19 items passed, 3591 s
   PASS  clocks       16 of 16 items passed, 3591 s
   PASS  sdc          23 of 23 items passed, 3592 s
   PASS  routing      6 of 6 items passed, 4003 s
   OPEN  goals        3 of 4 items passed, 0 s
         fail bench_string_rows_pct: 81 (at least 95) [open: ...]
   figures: bench_throughput_pct=98 bench_string_rows_pct=81 synth_cells=95807 die_area_um2=51180
            core_area_um2=50187 cell_area_um2=17869 wire_length_um=1.1084e+06 power_mw=207.15 period_ns=0.941
            setup_slack_ns=0.027871 hold_slack_ns=0.009207 timed_endpoints=95853 exceptions=15
            excepted_endpoints=770 max_delays_ns=0.941
   SIGNOFF OPEN row_encoder (not signed off): 27 passed; open: goals; not applicable: frozen, antenna,
            rebuilt, levels, faults, record

Every check passed but the string-rows goal, which ``signoff/pending`` lists, so the verdict is OPEN and
the base is not signed off. The drop is 1.57% on VDD and 1.60% on VSS at 207 mW at TT, fed at the bumps.
The setup and hold slack by mode and corner, in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup slack
     - hold slack
   * - func
     - SS
     - +27.9
     - +23.9
   * - func
     - TT
     - +178.9
     - +17.5
   * - func
     - FF
     - +234.3
     - +9.2
   * - shift
     - SS
     - +6,712.3
     - +96.0
   * - shift
     - TT
     - +6,793.0
     - +56.3
   * - shift
     - FF
     - +6,837.5
     - +38.5

The worst ten paths of the reports for setup at SS and hold at FF in func, by slack, group, start and
end. The timing reports give the worst paths of each group, so the hclk and path-delay groups appear
among the ten:

::

   setup, func, SS
      +27.9 ps  core_clk      u_fetch.ow_position[27]$_DFFE_PP_ -> u_fetch.ow_bank_pointer[5]$_DFFE_PP_
      +28.3 ps  core_clk      u_fetch.ow_position[27]$_DFFE_PP_ -> u_fetch.ow_bank_pointer[1]$_DFFE_PP_
      +28.5 ps  core_clk      g_lane[0].u_format_lane.first_digits[7]$_DFF_P_ -> g_lane[0].u_format_lane.second_digits[15]$_DFF_P_
      +28.7 ps  core_clk      u_fetch.ow_shape[48]$_DFFE_PP_ -> u_fetch.ow_position[42]$_DFFE_PP_
      +29.0 ps  core_clk      g_lane[1].u_format_lane.first_digits[9]$_DFF_P_ -> g_lane[1].u_format_lane.second_digits[27]$_DFF_P_
      +80.1 ps  path delay    hresetn -> u_config_sync.u_host_sync.first_stage$_DFF_P_
     +158.9 ps  path delay    hresetn -> u_status_sync.u_host_sync.first_stage$_DFF_P_
     +462.5 ps  hclk          u_ahb_regs.data_word[0]$_DFFE_PP_ -> ahb_hrdata[8]
     +480.3 ps  hclk          u_ahb_regs.data_word[0]$_DFFE_PP_ -> ahb_hrdata[1]
     +481.5 ps  hclk          u_ahb_regs.data_word[0]$_DFFE_PP_ -> ahb_hrdata[0]
   hold, func, FF
       +9.2 ps  core_clk      u_ingest.offset_cursor[3]$_DFFE_PP_ -> u_ingest.head_data[401]$_DFF_P_
       +9.9 ps  core_clk      u_ingest.bank_write_data[146]$_DFF_P_ -> u_staging.u_string_1_2.u_macro
      +10.8 ps  core_clk      u_dispatch.g_hold[0].data[13]$_DFF_P_ -> u_dispatch.g_hold[2].data[37]$_DFF_P_
      +10.8 ps  core_clk      u_ingest.bank_write_data[100]$_DFF_P_ -> u_staging.u_fixed_1_1.u_macro
      +10.8 ps  core_clk      u_ingest.bank_write_data[147]$_DFF_P_ -> u_staging.u_fixed_1_2.u_macro
      +12.8 ps  hclk          ahb_hwrite -> u_ahb_regs.data_write$_SDFF_PP0_
      +13.0 ps  hclk          ahb_hwrite -> u_ahb_regs.data_read$_SDFF_PP0_
      +15.9 ps  hclk          ahb_htrans[1] -> u_ahb_regs.error_first$_SDFF_PP0_
      +18.6 ps  hclk          u_config_sync.commit_settings[61]$_DFFE_PP_ -> u_config_sync.commit_settings[19]$_DFFE_PP_
      +19.0 ps  hclk          u_config_sync.commit_settings[32]$_DFFE_PP_ -> u_config_sync.commit_settings[4]$_DFFE_PP_

Hold at FF is +9.2 ps, against +4.2 ps on the layout of fb2c68c, and above the +6 ps that the NIC's flat
timing needs. The worst setup path is now register to register in field fetch (+27.9 ps), and the bus
reset's 941 ps bound has +80.1 ps.

A first whole run on this RTL, before the repair stage handled the slew of the test-mode enable, failed
its electrical check and was stopped (``runs/closure_string_starts.rst``).

ECO
---

``signoff run signoff/row_encoder_eco.toml -D build=build -j 12 --record --out build/signoff_eco``, 70
minutes, with every corner extracted by the updated rules:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   ERROR frozen       0 of 1 items passed, 51 s
   PASS  size         2 of 2 items passed, 64 s
   PASS  design       14 of 14 items passed, 64 s
   PASS  structure    7 of 7 items passed, 86 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 111 s
   PASS  placement    4 of 4 items passed, 229 s
   PASS  coverage     5 of 5 items passed, 274 s
   PASS  crossings    7 of 7 items passed, 314 s
   PASS  equiv        6 of 6 items passed, 394 s
   PASS  gatesim      24 of 24 items passed, 888 s
   PASS  mutants      2 of 2 items passed, 1008 s
   PASS  lvs          7 of 7 items passed, 1045 s
   PASS  grid         7 of 7 items passed, 1124 s
   PASS  rtl          7 of 7 items passed, 1150 s
   PASS  drc          3 of 3 items passed, 1199 s
   PASS  macros       15 of 15 items passed, 1200 s
   PASS  parasitics   3 of 3 items passed, 1502 s
   PASS  electrical   13 of 13 items passed, 1502 s
   PASS  power        4 of 4 items passed, 1508 s
   PASS  slack        45 of 45 items passed, 1510 s
   PASS  corners      14 of 14 items passed, 1511 s
   PASS  ir           2 of 2 items passed, 1801 s
   PASS  exceptions   3 of 3 items passed, 3663 s
   PASS  clocks       16 of 16 items passed, 3664 s
   PASS  constrained  19 of 19 items passed, 3664 s
   PASS  sdc          23 of 23 items passed, 3665 s
   PASS  routing      6 of 6 items passed, 4210 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        3 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL row_encoder_eco (not signed off): 27 passed; failed: frozen; open: goals; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... power_mw=207.89 setup_slack_ns=0.02179 hold_slack_ns=0.010155 ...

Every check that compares the ECO with the specification passed with the updated extraction: setup
+21.8 ps at SS (the same fetch path, 6.1 ps less than the base), hold +10.2 ps at FF, slew and capacitance
within their limits, drop 1.58% on VDD and 1.63% on VSS at 208 mW, DRC, LVS and routing clean,
equivalence with the RTL. The string-rows goal is open as for the base.

The frozen check did not compare anything. The ECO of the kit update found nothing to change on this base,
whose repair stage had left slew, capacitance and hold with margin, so its final DEF is the base's byte for
byte (``cmp`` of the two files), and the check stops with an error:

::

   ERROR frozen       0 of 1 items passed, 51 s
           error run: frozen.start is the final layout itself

The check cannot judge an ECO whose layout equals its start, so the item stays open in ``signoff/pending``
with a reason that starts with 'tool:'. ``make eco-frozen-check`` (die, macros, pins and every supply
shape of the two DEFs) passed and stands in, with the ECO's change log, which is empty. On the layout of
fb2c68c, where the ECO added 55 hold buffers, the same frozen table passed (``runs/eco_first.rst``), and an
``--only frozen`` run on the re-closed base passed while an earlier ECO still added two slew buffers.

The worst ten paths for setup at SS and hold at FF in func:

::

   setup, func, SS
      +21.8 ps  core_clk      u_fetch.ow_position[27]$_DFFE_PP_ -> u_fetch.ow_bank_pointer[1]$_DFFE_PP_
      +22.2 ps  core_clk      u_fetch.ow_position[27]$_DFFE_PP_ -> u_fetch.ow_bank_pointer[5]$_DFFE_PP_
      +23.6 ps  core_clk      u_fetch.ow_shape[48]$_DFFE_PP_ -> u_fetch.ow_position[42]$_DFFE_PP_
      +24.2 ps  core_clk      g_lane[1].u_format_lane.first_digits[9]$_DFF_P_ -> g_lane[1].u_format_lane.second_digits[27]$_DFF_P_
      +24.6 ps  core_clk      u_dispatch.g_lane[0].data[30]$_DFF_P_ -> g_lane[0].u_format_lane.first_digits[5]$_DFF_P_
      +65.4 ps  path delay    hresetn -> u_config_sync.u_host_sync.first_stage$_DFF_P_
     +149.3 ps  path delay    hresetn -> u_status_sync.u_host_sync.first_stage$_DFF_P_
     +432.5 ps  hclk          u_ahb_regs.data_word[0]$_DFFE_PP_ -> ahb_hrdata[8]
     +453.1 ps  hclk          u_ahb_regs.data_word[0]$_DFFE_PP_ -> ahb_hrdata[1]
     +453.9 ps  hclk          u_ahb_regs.data_word[0]$_DFFE_PP_ -> ahb_hrdata[0]
   hold, func, FF
      +10.2 ps  core_clk      u_ingest.offset_cursor[3]$_DFFE_PP_ -> u_ingest.head_data[401]$_DFF_P_
      +11.1 ps  core_clk      arrow_tdata[126] -> u_ingest.head_data[126]$_DFF_P_
      +11.1 ps  core_clk      arrow_tdata[130] -> u_ingest.head_data[130]$_DFF_P_
      +11.2 ps  core_clk      u_dispatch.g_hold[0].data[13]$_DFF_P_ -> u_dispatch.g_hold[2].data[37]$_DFF_P_
      +11.3 ps  core_clk      u_dispatch.g_lane_store[0].g_entry[3].entry[27]$_DFFE_PP_ -> u_dispatch.g_lane_store[0].g_entry[2].entry[27]$_DFFE_PP_
      +13.0 ps  hclk          ahb_hwrite -> u_ahb_regs.data_read$_SDFF_PP0_
      +13.0 ps  hclk          ahb_hwrite -> u_ahb_regs.data_write$_SDFF_PP0_
      +16.2 ps  hclk          ahb_htrans[1] -> u_ahb_regs.error_first$_SDFF_PP0_
      +18.6 ps  hclk          u_config_sync.commit_settings[61]$_DFFE_PP_ -> u_config_sync.commit_settings[19]$_DFFE_PP_
      +19.1 ps  hclk          u_config_sync.commit_settings[78]$_DFFE_PP_ -> u_config_sync.commit_settings[54]$_DFFE_PP_

Project checks
--------------

``make -k power-sources-check layout-check clock-report scan-sim reset-sim eco-banned-check
eco-frozen-check eco-frozen-except-check PNR_THREADS=2`` on the same build:

::

   bump model: signoff/row_encoder.power.toml matches the floorplan
   OPEN start_utilization: 50.16% of the core from 95830 synthesized cells and macros (25175.6 um2), target 48.0% (listed in signoff/pending)
   PASS final_utilization: 57.7% of the core (cells but fill, taps and macros), start 50.2%, at most 60.0%
   PASS signal_off_reserved: 53886 M7 shapes of 120236 routed nets, 0 on a reserved track
   PASS slvt_share: 8641 of 117002 standard cells SLVT (7.4%), at most 32%
   PASS scan_polarity: 22672 links traced, 114 through 234 inverters, none with an odd count
   PASS core_clk skew at SS: 35.2 ps over 22363 registers, limit 75 ps
   PASS hclk skew at SS: 18.3 ps over 297 registers, limit 30 ps
   PASS core_clk skew at FF: 32.2 ps over 22363 registers, limit 75 ps
   PASS hclk skew at FF: 18.9 ps over 297 registers, limit 30 ps
   scan shift: PASS, 16 chains, 22656 flops, 5296 bits compared over 1747 cycles
   reset: PASS, control outputs known from release on
   banned check: PASS: no banned instance
   frozen check: PASS: build/eco/final/row_encoder.def has the base's die, macros, pins and supply wires
   frozen except: signoff/row_encoder_eco.except.toml matches the ECO's change log

``make workload-seeds`` on the same checkout gave 98, 98, 97, 98, 97, 98, 96 and 98 at seeds 1 to 8 and
passed. ``make clock-report-cases``, ``gatesim-cases``,
``eco-checks-cases`` and ``kit-update-test`` were run on this layout, and each case failed as it must.
``make signoff`` from a clean checkout was not run on this commit.
