source [file join [file dirname [file dirname [file normalize [info script]]]] flow config.tcl]
set_thread_count $thread_count
set eco_script_dir [file join $project_dir eco]

# Setup is timed in shift mode too, so every mode is read at both corners.
set repair_scenes {func_slow shift_slow func_fast shift_fast}
set input_stage final
source $flow_dir/load.tcl
source $eco_script_dir/replace.tcl
source $eco_script_dir/changes.tcl
source $eco_script_dir/groups.tcl

set eco_dir [file normalize [setting ECO_DIR $build_dir/eco]]
set stage_dir $eco_dir/final
set views_dir $eco_dir/views
set report_dir $eco_dir/reports
file mkdir $stage_dir $views_dir $report_dir
set summary {}
set started [clock seconds]
proc note {line} {
  global summary started
  set line "[expr {[clock seconds] - $started}] s, $line"
  lappend summary $line
  puts $line
}

# UPDATED CELL BARS
set eco_dont_use [read_words $platform_dir/dont_use.txt]
set banned [dict create]
foreach name [read_words $platform_dir/banned_cells.txt] {
  dict set banned $name 1
}
set_dont_use $eco_dont_use
index_masters
set base [snapshot_instances $block]
note "banned instances in the base: [banned_count $block $banned]"

# UPDATED PARASITICS
extract_parasitics -ext_model_file $extraction_rules
write_spef $report_dir/base_updated_rc.spef
read_spef $report_dir/base_updated_rc.spef
read_modes
report_groups "frozen base, updated RC, before repair" $report_dir/updated_rc.rpt
note [report_scenes "base with updated RC"]
report_check_types -max_slew -max_capacitance -max_fanout -violators
file delete $report_dir/base_updated_rc.spef

# BANNED CELLS
remove_fillers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set replaced [replace_banned $block $banned]
note "banned cells replaced: [llength [lsearch -all -index 0 $replaced removed]] decomposed,\
  [llength [lsearch -all -index 0 $replaced resized]] resized"

# REPAIR
# The layout tool's own options in ECO_REPAIR_ARGS and ECO_HOLD_ARGS keep the repair to sizes and buffers
# where slack is short, so that the cells it does not touch stay where they are.
set repair_arguments [setting ECO_REPAIR_ARGS ""]
set hold_arguments [setting ECO_HOLD_ARGS ""]
# Setup is repaired to a margin, because the repair reads estimates of the nets that it changes and those
# around them, and the routed wires then came out slower: on the base of the high-effort flow the repair
# reached +0.5 ps on estimates and the routed ECO -12.8 ps at SS.
set eco_setup_margin 15
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -max_passes $setup_repair_passes {*}$repair_arguments
repair_timing -hold -hold_margin $hold_margin {*}$repair_arguments {*}$hold_arguments
note [report_scenes "repaired on estimates"]

# The router can stop on a pin without access (DRT-1231) on a net that the ECO did not touch. The wires
# of the nets it names are then taken out too, and the call is made again.
proc route_in_detail {report seed} {
  global block signal_layers
  for {set attempt 0} {$attempt < 3} {incr attempt} {
    if {![catch {detailed_route -output_drc $report -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1] -or_seed $seed} message]} {
      return
    }
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set freed 0
    foreach word [regexp -all -inline {[^\s,:;()]+} $message] {
      set net [$block findNet $word]
      if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin]} {
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} {
          set net [[$inst findITerm $pin] getNet]
        }
      }
      if {$net ne "NULL" && $net ne "" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr freed
      }
    }
    note "DRT-1231: wires of $freed named nets taken out"
    if {!$freed} {
      error $message
    }
  }
  error "detailed route stopped on pin access three times"
}

# PLACEMENT AND ROUTE OF A ROUND'S CHANGES
# The cells that a round did not change are locked, the new and resized ones are legalized among them, and
# only the nets of the cells that moved, changed or were added are routed again.
proc place_and_route {label before} {
  global block stage_dir adjusted_overflow_limit route_calls
  set locked [lock_unchanged $block $before]
  detailed_placement
  unlock $locked
  check_placement
  global_connect
  set placed [snapshot_instances $block]
  set nets [touched_nets $block $before $placed]
  note "$label: [llength $locked] cells held, [llength $nets] nets to reroute"

  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  file delete $stage_dir/congestion.rpt
  global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
  set edges 0
  if {[file exists $stage_dir/congestion.rpt]} {
    set edges [marker_count $stage_dir/congestion.rpt]
  }
  note "$label: incremental global route: $edges gcell edges over the adjusted capacity"
  if {$edges > $adjusted_overflow_limit} {
    error "global route overflows on $edges gcell edges, see $stage_dir/congestion.rpt"
  }

  set calls 0
  set violations -1
  while {$violations != 0 && $calls < $route_calls} {
    route_in_detail $stage_dir/drc_eco.rpt $calls
    incr calls
    set violations [marker_count $stage_dir/drc_eco.rpt]
    note "$label: detailed route call $calls: $violations violations"
  }
}

place_and_route "round 1" $base

# REPAIR ON EXTRACTED WIRES
# The first round repairs on estimates of the nets that it changes, and on the present base those wires
# came out of the router slower: +9.7 ps on estimates, -19.4 ps routed at SS, on 8 ends. Each further round
# extracts the routed ECO with the updated rules and repairs setup and hold on those parasitics, so that
# only the nets that the round itself changes are estimated, and it is placed and routed like the first.
# Rounds stop when setup and hold are met on the extracted wires, or after eco_rounds in all.
set eco_rounds 3
for {set round 1} {1} {incr round} {
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $report_dir/round.spef
  read_spef $report_dir/round.spef
  read_modes
  file delete $report_dir/round.spef
  lassign [worst_slacks] worst_setup worst_hold
  note [format "routed after round %d: worst setup %.1f ps, worst hold %.1f ps" $round $worst_setup $worst_hold]
  if {$worst_setup >= 0 && $worst_hold >= 0} {
    break
  }
  if {$round >= $eco_rounds} {
    note "no further round: $eco_rounds rounds is the limit"
    break
  }
  set next [expr {$round + 1}]
  set before_round [snapshot_instances $block]
  global_route -start_incremental
  repair_timing -setup -setup_margin $eco_setup_margin -max_passes $setup_repair_passes {*}$repair_arguments
  repair_timing -hold -hold_margin $hold_margin {*}$repair_arguments {*}$hold_arguments
  note [report_scenes "round $next, repaired on extracted wires"]
  place_and_route "round $next" $before_round
}

# FILL
filler_placement $fill_cells
global_connect
check_placement
route_in_detail $stage_dir/drc.rpt 0
set violations [marker_count $stage_dir/drc.rpt]
note "routing violations with fill: $violations"

# SAVE
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog -remove_cells $fill_cells $stage_dir/$design.v

set lef_arguments {}
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  lappend lef_arguments --lef $lef
}
set gds_arguments {}
foreach gds $gds_files {
  lappend gds_arguments --gds $gds
}
exec python3 $flow_dir/gds.py $stage_dir/$design.def $stage_dir/$design.gds --top $design \
  --tech $platform_dir/KLayout/asap7.lyt {*}$lef_arguments {*}$gds_arguments --allow-empty $gds_allow_empty \
  >@ stdout 2>@ stderr

# CHANGE LOG
set final [snapshot_instances $block]
set changes [compare_snapshots $base $final]
set banned_names [dict create]
foreach line $replaced {
  dict set banned_names [lindex $line 1] 1
}
write_changes $stage_dir/changes.tsv $changes $banned_names
note "changes against the base: [count_changes $changes]"
set left [banned_count $block $banned]
note "banned instances after the ECO: $left"

# PARASITICS AND TIMING
extract_parasitics -ext_model_file $extraction_rules
foreach corner $view_corners {
  write_spef $views_dir/${design}_$corner.spef
}
read_spef $views_dir/${design}_SS.spef
read_modes
dict for {mode sdc} $mode_sdc {
  set_mode $mode
  write_sdc $views_dir/${design}_$mode.sdc
}
report_groups "after the ECO, updated RC" $report_dir/after_eco.rpt
note [report_scenes "after the ECO"]
lassign [worst_slacks] worst_setup worst_hold
note [format "worst setup %.1f ps, worst hold %.1f ps over all scenes" $worst_setup $worst_hold]
foreach clock {core_clk hclk} {
  report_arrivals $clock {func_slow func_fast}
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

set report [open $stage_dir/summary.rpt w]
puts $report [join $summary \n]
close $report
puts [join $summary \n]
if {$violations > 0} {
  error "$violations routing markers left with the fill, see $stage_dir/drc.rpt"
}
if {$left > 0} {
  error "$left banned instances left"
}
