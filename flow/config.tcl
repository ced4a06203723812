proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# PATHS
set design row_encoder
set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
set platform_dir [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set build_dir [file normalize [setting BUILD_DIR $project_dir/build]]
set netlist [file normalize [setting NETLIST $build_dir/synth/$design.v]]
set sdc_files [setting SDC_FILES [list $project_dir/constraints/func.sdc]]
set thread_count [setting THREADS 6]

# LIBRARIES
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavor {L R SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set macro_cells {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128}
set macro_lefs {}
set macro_libs {}
foreach cell $macro_cells {
  lappend macro_lefs $platform_dir/lef/$cell.lef
  lappend macro_libs $platform_dir/lib/NLDM/$cell.lib
}

# The slow corner comes first and the macros last, because the first library read sets the time unit.
set slow_libs {}
foreach flavor {LVT RVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $flavor]
  }
}
set slow_libs [concat $slow_libs $macro_libs]
set typical_libs [string map {_SS_ _TT_} $slow_libs]

# FLOORPLAN
set core_utilization 0.48
set aspect_ratio 1.5                  ;# height over width
set core_margin 1.08                  ;# 20 sites and 4 rows between core and die
set frozen_die_area {0.0 0.0 207.144 309.690}  ;# fixed at the second RTL freeze from 48% starting utilization
set site_width 0.054
set row_height 0.270
set macro_grid_y 0.048                ;# M4 track pitch, so macro pins land on tracks
set ingest_strip 16.2
set macro_channel 15.12
set pair_gap_min 15.12
set macro_halo 0.5
set staging_column_height 162.4
set packet_pattern {u_packet*}
set row_min_width 10.0
set keepout_limits {ingest 16.0 channel 15.0 row 14.0}
set utilization_limit 0.60            ;# placed cells, taps and macros over the core

# ROUTING LAYERS
set signal_layers M2-M7               ;# M1 holds cell pins only
set clock_layers M4-M7
set reserved_layer M7
set reserved_track_step 3             ;# every third M7 track belongs to the packet bus above

# PINS
set side_layers {M4 M6}               ;# west and east edges, alternated
set south_layer M5
set egress_span 60.0
set south_pin_pitch 0.384             ;# eight M5 tracks
set pin_length 0.4

# POWER GRID
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m5_macro_pitch 1.08
set strap_offset 2.0                  ;# centre of the first M6, M8 and M9 strap from the core edge
set m6_width 0.288
set m6_pitch 5.4
set m7_pitch 5.376                    ;# 84 M7 tracks, a multiple of the reservation step
set m8_width 1.6
set m9_width 1.6
set m9_pitch 5.4
set v6_cut_pitch 0.08
set v7_cut_pitch 0.08
set v8_cut_pitch 0.114

# SCAN
set scan_chains {core_clk 15 hclk 1}  ;# chains in port order, by clock
set scan_exclude {u_reset_sync.*}
set scan_first_stage {*first_stage*}
set scan_leaf_fanout 24
set scan_band 2.7                     ;# um, height of the bands in which a group is cut between chains
set scan_tile 20.0                    ;# um, side of the tiles that group the ungated flops
set scan_buffer BUFx4_ASAP7_75t_L

# LIBRARY
# Repair adds no cell that synthesis may not use.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}
# The delay cells are taken out of the bar on fractional drives for hold repair alone, in RVT and LVT.
# SLVT delay cells give the least delay for the most leakage.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
                HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# PLACEMENT
# The staging pair channels are kept free of logic in global placement, which packs the middle tighter:
# at 0.62 global route then overflowed on 11 gcell edges there, one track each.
set place_density 0.56
set tie_share 32                      ;# macro pins on one tie, the most that the repair's own sharing takes
# Blockages for global placement beyond the ends of each staging column and each pair of packet
# macros: macros, and depth beyond each end and margin beyond each side (um).
set column_end_blockages {
  u_staging.u_fixed_0_*.u_macro 10.0 4.0
  u_staging.u_string_0_*.u_macro 10.0 4.0
  u_staging.u_string_1_*.u_macro 10.0 4.0
  u_staging.u_fixed_1_*.u_macro 10.0 4.0
  u_packet.g_buffer*0*.g_half*.u_ram.u_macro 10.0 4.0
  u_packet.g_buffer*1*.g_half*.u_ram.u_macro 10.0 4.0
}
# Blockages for global placement over the channel of each staging pair: the west and the east column.
set pair_channel_blockages {
  u_staging.u_fixed_0_*.u_macro u_staging.u_string_0_*.u_macro
  u_staging.u_fixed_1_*.u_macro u_staging.u_string_1_*.u_macro
}

# DROP ANALYSIS
set supply_volts 0.70
set drop_limit_pct 3.0
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
set bump_pitch 50.0
set bump_pad 16.0
set macro_power_mw {fakeram_256x128 3.0 fakeregfile_128x64 2.0 fakeregfile_64x64 1.0}
set logic_power_mw [setting LOGIC_POWER_MW ""]  ;# empty: estimated from the placed netlist
set input_activity 0.1
set clock_tree_share 0.3              ;# clock tree still to come, as a share of the placed logic

# TIMING SCENES
# Setup is repaired at SS in the functional mode and hold at FF in both modes. Shift setup is not
# repaired, because its 10 ns clocks leave every register path far from the limit.
set repair_scenes {func_slow func_fast shift_fast}
set mode_sdc [setting MODE_SDC [dict create func $project_dir/constraints/func.sdc \
  shift $project_dir/constraints/shift.sdc]]
set fast_libs [string map {_SS_ _FF_} $slow_libs]
set extraction_rules $platform_dir/rcx_patterns.rules

# CLOCK TREE
set clock_wire_layer M5               ;# estimate layer for clock nets before routing
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_slew_limit 60               ;# ps at TT on every clock pin
# Bounds on skew and slew of the tree are options of the tree builder of each tool, so they come with
# the tool settings.
set cts_arguments [setting CTS_ARGS ""]
set clock_ndr half
set sram_clock_pins {clk rclk wclk}
set sram_clock_buffer BUFx8_ASAP7_75t_L
set sram_search_radius 30.0           ;# um around the clock pins for the tree net that feeds the buffer
set sram_clock_window 10              ;# ps from the mean register arrival at SS
set sram_tree_driver BUFx12f           ;# drives a tree net that also feeds SRAM buffers

# POST-TREE REPAIR
set hold_margin 10                    ;# ps kept at FF for the change from estimates to routed wires
set routed_hold_margin 12             ;# ps kept at FF on extracted wires, for the top's flat timing
set routed_slew_margin 20             ;# % under the slew limits on extracted wires
set routed_cap_margin 10              ;# % under the capacitance limits on extracted wires
set routed_hold_arguments [setting ROUTED_HOLD_ARGS ""]  ;# the tool's own options for that repair
set setup_repair_passes [setting SETUP_REPAIR_PASSES 10]  ;# caps each repair while the clock is missed
# Effort of the layout tool in the stages after placement (tree, routing, routed repair, finish) and in the
# ECO. At the tool's default, setup repair after the tree rebuilt too little of the frozen netlist's
# dispatch grant logic and left -51.1 ps (TNS -43.2 ns at SS); at high it reached +18.3 ps, and the
# routed, repaired layout +8.7 ps (runs/first_pass_second_freeze.rst, section Repair effort).
set layout_effort [setting LAYOUT_EFFORT high]

# ROUTING
# M6 gets no adjustment: it is the only horizontal layer over the staging columns, whose obstructions
# take M1 to M4, and its rows there already fill their tracks. M2 is left mostly to pin access. M7 has
# lost every third track to the reserved bus already, and carries no pins, so it keeps 90% of the rest.
set layer_adjustments {M2 0.5 M3 0.25 M4 0.2 M5 0.2 M7 0.1}
set adjusted_overflow_limit 10        ;# gcell edges over the adjusted capacity that detailed routing takes
set route_calls 4
set route_end_iteration 12            ;# iterations of one router call, so that a marker that keeps coming
                                      ;# back ends the call and the next, with another seed, takes it up
# The routing stage's last call runs longer, because the router's later iterations raise the cost of the
# markers that it keeps. On the repaired netlist four calls of 12 left 63 markers over the south packet
# buffer of half 0, and one call of 40 from those wires cleared them at its 17th iteration.
set route_last_iteration 40

# FILL AND VIEWS
# Decap cells first, widest first, then plain fillers for the gaps under three sites. About 40% of the
# core's rows are free; plain fillers of one and two sites took 950,000 instances there, against 200,000
# with decap cells of up to 22 sites, and the decap cells add capacitance between the rails. The placer
# keeps each gap's threshold flavour.
set fill_cells {}
foreach flavor {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}
set view_corners {SS TT FF}
set gds_files {}
foreach flavor {L R SL} {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${flavor}_220121a.gds
}
set gds_allow_empty {fake.*}          ;# the SRAMs have no layout
