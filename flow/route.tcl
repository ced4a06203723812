source [file join [file dirname [info script]] config.tcl]
set_thread_count $thread_count

set input_stage cts
source $flow_dir/load.tcl
set stage_dir $build_dir/route
file mkdir $stage_dir
set summary {}

# LAYER ADJUSTMENTS
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# The router can end with a few gcell edges over the adjusted capacity where real tracks are still free,
# and then only lists them in its congestion report. Up to adjusted_overflow_limit of them are taken,
# because one to four such edges, at the staging pin edges and in the east channel, came and went with
# every set of adjustments tried. More stop the run, so detailed routing never starts on an overflow.
proc route_globally {label arguments} {
  global stage_dir summary adjusted_overflow_limit
  file delete $stage_dir/congestion.rpt
  set started [clock seconds]
  global_route -congestion_report_file $stage_dir/congestion.rpt -verbose {*}$arguments
  set seconds [expr {[clock seconds] - $started}]
  set edges 0
  if {[file exists $stage_dir/congestion.rpt]} {
    set edges [marker_count $stage_dir/congestion.rpt]
  }
  if {$edges > $adjusted_overflow_limit} {
    error "$label: global route overflows on $edges gcell edges, see $stage_dir/congestion.rpt"
  }
  lappend summary "$label: $seconds s, $edges gcell edges over the adjusted capacity"
}

route_globally "global route" {}
estimate_parasitics -global_routing
read_modes
lappend summary [report_scenes "global route"]

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -max_passes $setup_repair_passes
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
route_globally "global route after repair" -end_incremental
estimate_parasitics -global_routing
lappend summary [report_scenes "global route, repaired"]

# CONGESTION MAP
write_guides $stage_dir/$design.guide
write_def $stage_dir/global.def
set lef_arguments {}
foreach lef $macro_lefs {
  lappend lef_arguments --lef $lef
}
exec python3 $flow_dir/congestion.py $stage_dir/global.def $stage_dir/$design.guide $tech_lef {*}$lef_arguments \
  --reserved $reserved_layer:$reserved_track_step --image $stage_dir/congestion.png \
  --report $stage_dir/congestion_map.rpt >@ stdout 2>@ stderr
file delete $stage_dir/global.def

# DETAILED ROUTE
# A further call goes on from the wires that stand, with another seed.
set started [clock seconds]
set violations -1
set calls 0
while {$calls < $route_calls && $violations != 0} {
  set iterations [expr {$calls == $route_calls - 1 ? $route_last_iteration : $route_end_iteration}]
  detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -droute_end_iter $iterations -top_routing_layer [lindex [split $signal_layers -] 1] -or_seed $calls
  incr calls
  set violations [marker_count $stage_dir/drc.rpt]
  lappend summary "detailed route call $calls: [expr {[clock seconds] - $started}] s, $violations violations"
}

# ASAP7's technology LEF has no antenna rules, so this check finds nothing to repair there.
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
lappend summary "antenna violations: $antennas"

# SAVE
# The database is written before extraction, which drops the router's patches.
global_connect
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def

# ROUTED TIMING
# Extraction refuses a layout with shorts, so a route that still has markers is timed in the final stage.
if {$violations == 0} {
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $stage_dir/$design.spef
  read_spef $stage_dir/$design.spef
  read_modes
  lappend summary [report_scenes "routed"]
  foreach scene {func_slow func_fast} {
    report_clock_latency -scenes $scene -digits 1
    report_clock_skew -scenes $scene -digits 1
  }
  foreach clock {core_clk hclk} {
    lappend summary {*}[report_arrivals $clock $repair_scenes]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
} else {
  lappend summary "routed timing left to the final stage, because $violations markers remain"
}
report_wire_length -summary
report_design_area

set report [open $stage_dir/summary.rpt w]
puts $report [join $summary \n]
close $report
puts [join $summary \n]
