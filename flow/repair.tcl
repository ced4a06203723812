source [file join [file dirname [info script]] config.tcl]
set_thread_count $thread_count

set input_stage route
source $flow_dir/load.tcl
set stage_dir $build_dir/repair
file mkdir $stage_dir
set summary {}

# ROUTED PARASITICS
extract_parasitics -ext_model_file $extraction_rules
write_spef $stage_dir/$design.before.spef
read_spef $stage_dir/$design.before.spef
read_modes
lappend summary [report_scenes "routed"]

# REPAIR ON EXTRACTED WIRES
# Hold read from estimates shifts by up to 12 ps once the wires are extracted, most of all at the
# SRAM inputs, whose clock branches are tuned at SS. The last misses are mended here on the routed
# database, and only the cells that repair adds or changes are placed and their nets routed again.
# Slew and capacitance are repaired first, with a margin.
# A round records the cells, runs the repairs it is given on the database's parasitics, places what they
# added or changed with the other cells held, and routes again the nets of those cells.
proc repair_round {label repairs} {
  global block stage_dir route_calls route_end_iteration signal_layers summary
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  global_route -start_incremental
  uplevel #0 $repairs

  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set touched {}
  set added 0
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr added
    } elseif {[dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    } else {
      incr changed
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  lappend summary "$label: $added cells added, $changed cells resized or moved, [dict size $touched] nets rerouted"
  global_route -end_incremental

  set started [clock seconds]
  set violations -1
  set calls 0
  while {$calls < $route_calls && $violations != 0} {
    detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
      -droute_end_iter $route_end_iteration -top_routing_layer [lindex [split $signal_layers -] 1] -or_seed $calls
    incr calls
    set violations [marker_count $stage_dir/drc.rpt]
    lappend summary "$label, detailed route call $calls: [expr {[clock seconds] - $started}] s, $violations violations"
  }
  if {$violations != 0} {
    error "$violations routing markers remain after the $label, see $stage_dir/drc.rpt"
  }
}

# The constraints hold test_mode and scan_en constant in both modes, so the timer sees no transition on
# their nets and design repair would pass them by, while the sign-off reads their slew: 42 clock-gate
# enable pins at up to 372 ps against 320. Design repair runs with those constants lifted.
proc repair_slews {} {
  dict for {mode sdc} $::mode_sdc {
    set_mode $mode
    unset_case_analysis [get_ports {test_mode scan_en}]
  }
  repair_design -slew_margin $::routed_slew_margin -cap_margin $::routed_cap_margin
  read_modes
}

proc extracted {name} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $::stage_dir/$::design.$name.spef
  read_spef $::stage_dir/$::design.$name.spef
  read_modes
}

proc slew_violators {} {
  with_output_to_variable text {report_check_types -max_slew -violators}
  return [regexp -all -line {\(VIOLATED\)} $text]
}

repair_round repair {
  repair_slews
  repair_timing -setup -max_passes $setup_repair_passes
  repair_timing -hold -hold_margin $routed_hold_margin {*}$routed_hold_arguments
}

# SLEW ON THE REPAIRED WIRES
# A net that hold repair extended can come out of the router with more slew than its estimate showed: on
# the high-effort layout two hold buffers on long write-data nets of packet buffer 0 read 413 and 343 ps
# at SS against 320, while design repair before routing saw them within the limit. Design repair then
# runs once more on the extracted wires, and only if a pin is over its limit.
extracted repaired
set over [slew_violators]
lappend summary "pins over the slew limit after the repair: $over"
if {$over > 0} {
  repair_round "slew repair" repair_slews
}

# SAVE
global_connect
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def

# REPAIRED TIMING
extract_parasitics -ext_model_file $extraction_rules
write_spef $stage_dir/$design.spef
read_spef $stage_dir/$design.spef
read_modes
lappend summary [report_scenes "routed, repaired"]
foreach clock {core_clk hclk} {
  lappend summary {*}[report_arrivals $clock $repair_scenes]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

set report [open $stage_dir/summary.rpt w]
puts $report [join $summary \n]
close $report
puts [join $summary \n]
