source [file join [file dirname [info script]] config.tcl]
set_thread_count $thread_count

set input_stage repair
source $flow_dir/load.tcl
set stage_dir $build_dir/final
set views_dir $build_dir/views
file mkdir $stage_dir $views_dir
set summary {}

# ROUTE CLEANUP
# The router goes on from the saved wires and takes up what markers the routing stage left. A call
# from the saved database cleared what further calls in the routing session had not. The call after
# the fill checks that the fillers left the wires clean.
set calls 0
set violations -1
while {$violations != 0 && $calls < $route_calls} {
  detailed_route -output_drc $stage_dir/drc_routed.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -droute_end_iter $route_end_iteration -top_routing_layer [lindex [split $signal_layers -] 1] -or_seed [expr {$calls + $route_calls}]
  incr calls
  set violations [marker_count $stage_dir/drc_routed.rpt]
  lappend summary "cleanup call $calls: $violations violations"
}

# FILL
# Decap cells carry M1 shapes inside their outline, so the router's call after the fill checks them
# against the pin patches of the cells beside them and takes up any marker.
filler_placement $fill_cells
global_connect
check_placement
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -droute_end_iter $route_end_iteration -top_routing_layer [lindex [split $signal_layers -] 1]
set violations [marker_count $stage_dir/drc.rpt]
lappend summary "routing violations with fill: $violations"

# SAVE
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog -remove_cells $fill_cells $stage_dir/$design.v

# GDS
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

# PARASITICS
# ASAP7 has one set of extraction rules, so the files of all corners carry the same values. The final
# timing is read from the file, as it will be by the later timing runs.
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
lappend summary [report_scenes "final"]
foreach clock {core_clk hclk} {
  lappend summary {*}[report_arrivals $clock $repair_scenes]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# ABSTRACT
# The reserved M7 tracks must stay open in the abstract for the bus above the block. The writer blocks
# the whole of M7, so its M7 obstructions are replaced by strips between the reserved tracks, each a
# minimum spacing clear of them.
write_abstract_lef $views_dir/$design.raw.lef
set layer [[ord::get_db_tech] findLayer $reserved_layer]
set dbu [$block getDefUnits]
set half_width [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
set die [$block getDieArea]
set reserved_x {}
set track_index 0
foreach track_x [[$block findTrackGrid $layer] getGridX] {
  if {$track_index % $reserved_track_step == 0} {
    lappend reserved_x $track_x
  }
  incr track_index
}
set strips {}
set left [$die xMin]
foreach track_x [concat $reserved_x [list [expr {[$die xMax] + $half_width}]]] {
  set right [expr {$track_x - $half_width}]
  if {$right > $left} {
    lappend strips [format "      RECT %.4f %.4f %.4f %.4f ;" [expr {double($left) / $dbu}] \
      [expr {double([$die yMin]) / $dbu}] [expr {double($right) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  }
  set left [expr {$track_x + $half_width}]
}
set source [open $views_dir/$design.raw.lef]
set lines [split [read $source] \n]
close $source
set output {}
set in_obs 0
set skipping 0
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "OBS"} {
    set in_obs 1
  } elseif {$in_obs && [lindex $words 0] eq "LAYER"} {
    set skipping [expr {[lindex $words 1] eq $reserved_layer}]
    if {$skipping} {
      continue
    }
  } elseif {$in_obs && $words eq "END"} {
    lappend output "    LAYER $reserved_layer ;" {*}$strips
    set in_obs 0
    set skipping 0
  } elseif {$skipping} {
    continue
  }
  lappend output $line
}
set target [open $views_dir/$design.lef w]
puts -nonewline $target [join $output \n]
close $target
file delete $views_dir/$design.raw.lef
lappend summary "abstract: [llength $strips] $reserved_layer obstruction strips around [llength $reserved_x] reserved tracks"

set report [open $stage_dir/summary.rpt w]
puts $report [join $summary \n]
close $report
puts [join $summary \n]
if {$violations > 0} {
  error "$violations routing markers left with the fill, see $stage_dir/drc.rpt"
}
