# SLACK BY PATH GROUP
# Worst slack, total negative slack and failing endpoints of each path group, for setup and hold in every
# scene. Times are in ps.
set report_scenes_all {func_slow shift_slow func_fast shift_fast}

# Group names are given as lists, because two of them hold a space.
proc group_slack {scene delay group} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -path_group [list $group] -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -path_group [list $group] -slack_max 0 \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set total [expr {$total + [get_property $path slack]}]
    incr failing
  }
  return [list $worst $total $failing]
}

proc report_groups {label path} {
  set lines [list "# $label" [format "%-6s %-4s %-5s %-12s %10s %12s %8s" mode corner check group worst_ps \
    tns_ps failing]]
  foreach scene $::report_scenes_all {
    lassign [split $scene _] mode corner
    foreach delay {max min} {
      foreach group [sta::path_group_names] {
        if {$group eq "unconstrained"} {
          continue
        }
        lassign [group_slack $scene $delay $group] worst total failing
        if {$worst eq ""} {
          continue
        }
        lappend lines [format "%-6s %-4s %-5s %-12s %10.1f %12.1f %8d" $mode \
          [expr {$corner eq "slow" ? "SS" : "FF"}] [expr {$delay eq "max" ? "setup" : "hold"}] \
          [string map {" " _} $group] $worst $total $failing]
      }
    }
  }
  file mkdir [file dirname $path]
  set target [open $path w]
  puts $target [join $lines \n]
  close $target
  puts [join $lines \n]
}

# Worst setup and hold slack over all groups and scenes, for the summary.
proc worst_slacks {} {
  set setup ""
  set hold ""
  foreach scene $::report_scenes_all {
    foreach path [find_timing_paths -path_delay max -scenes $scene -group_path_count 1] {
      set slack [get_property $path slack]
      if {$setup eq "" || $slack < $setup} {
        set setup $slack
      }
    }
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 1] {
      set slack [get_property $path slack]
      if {$hold eq "" || $slack < $hold} {
        set hold $slack
      }
    }
  }
  return [list $setup $hold]
}
