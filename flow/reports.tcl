# SLACK BY SCENE
proc scene_slack {scene delay} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set total 0.0
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -slack_max 0 -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set total [expr {$total + [get_property $path slack]}]
  }
  return [list $worst $total]
}

proc report_scenes {label} {
  lassign [scene_slack func_slow max] worst total
  set line [format "%s: setup WNS %.1f ps, TNS %.1f ns at SS" $label $worst [expr {$total / 1000.0}]]
  foreach scene $::repair_scenes {
    if {[string match *_fast $scene]} {
      lassign [scene_slack $scene min] worst total
      append line [format ", hold WNS %.1f ps (%d ps TNS) in %s" $worst [expr {round($total)}] $scene]
    }
  }
  puts $line
  return $line
}

# CLOCK ARRIVALS
# The rising-edge registers of a clock, midway between their early and late arrival, scene by scene.
# Clock gates and macros are left out, as in the port budgets.
proc register_arrivals {clock scenes} {
  set found [dict create]
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    foreach scene $scenes {
      with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
      if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        dict set found $scene [get_full_name $pin] [expr {($early + $late) / 2}]
      }
    }
  }
  return $found
}

proc report_arrivals {clock scenes} {
  set lines {}
  dict for {scene pins} [register_arrivals $clock $scenes] {
    set times [dict values $pins]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    lappend lines [format "%s %s: %d registers, mean arrival %.1f ps, from %.1f to %.1f ps (%+.1f / %+.1f)" \
      $clock $scene [llength $times] $mean $low $high [expr {$low - $mean}] [expr {$high - $mean}]]
  }
  if {![llength $lines]} {
    error "no clock arrivals for $clock"
  }
  puts [join $lines \n]
  return $lines
}

# ROUTING MARKERS
proc marker_count {report} {
  if {![file exists $report]} {
    error "no marker report $report"
  }
  set source [open $report]
  set count [regexp -all -line {^violation type:} [read $source]]
  close $source
  return $count
}
