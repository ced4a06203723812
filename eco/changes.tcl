# SNAPSHOTS
# Master, place, orientation, status and signal nets of every instance, by name.
proc snapshot_instances {block} {
  set snapshot [dict create]
  foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend nets [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus] $nets]
  }
  return $snapshot
}

proc is_filler {master_name} {
  return [expr {[string match FILLER* $master_name] || [string match DECAP* $master_name]}]
}

# Instances that differ between two snapshots, one {kind name old_master new_master} each. Kinds are added,
# removed, resized and moved; a resized cell that also moved is listed under both.
proc compare_snapshots {before after} {
  set lines {}
  dict for {name state} $before {
    lassign $state master location orient
    if {![dict exists $after $name]} {
      lappend lines [list removed $name $master -]
      continue
    }
    lassign [dict get $after $name] new_master new_location new_orient
    if {$new_master ne $master} {
      lappend lines [list resized $name $master $new_master]
    }
    if {$new_location ne $location || $new_orient ne $orient} {
      lappend lines [list moved $name $master $new_master]
    }
  }
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      lappend lines [list added $name - [lindex $state 0]]
    }
  }
  return $lines
}

# Nets to reroute: every net of an instance that was added, removed, resized or moved, and for an instance
# that only changed connections, the old and new nets of the pins that changed.
proc touched_nets {block before after} {
  set names [dict create]
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      foreach {pin net} [lindex $state 4] {
        dict set names $net 1
      }
      continue
    }
    set old_state [dict get $before $name]
    if {$old_state eq $state} {
      continue
    }
    set old_nets [lindex $old_state 4]
    set new_nets [lindex $state 4]
    if {[lrange $old_state 0 2] ne [lrange $state 0 2]} {
      foreach {pin net} [concat $old_nets $new_nets] {
        dict set names $net 1
      }
      continue
    }
    foreach pin [lsort -unique [concat [dict keys $old_nets] [dict keys $new_nets]]] {
      set old_net [expr {[dict exists $old_nets $pin] ? [dict get $old_nets $pin] : ""}]
      set new_net [expr {[dict exists $new_nets $pin] ? [dict get $new_nets $pin] : ""}]
      if {$old_net ne $new_net} {
        dict set names $old_net 1
        dict set names $new_net 1
      }
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      foreach {pin net} [lindex $state 4] {
        dict set names $net 1
      }
    }
  }
  set nets {}
  foreach name [dict keys $names] {
    if {$name eq ""} {
      continue
    }
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# PLACEMENT LOCK
# Cells that stand as in the snapshot are locked while the new and resized ones are legalized around them.
proc lock_unchanged {block snapshot} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $snapshot $name]} {
      continue
    }
    lassign [dict get $snapshot $name] master location orient
    if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock {instances} {
  foreach inst $instances {
    $inst setPlacementStatus PLACED
  }
}

# One line an instance, tab-separated under a header. The reason is the replacement of banned cells for
# the names given, fill for fillers, and timing repair for the rest.
proc write_changes {path lines {banned_names {}}} {
  set target [open $path w]
  puts $target [join {instance change old_master new_master reason} \t]
  foreach line [lsort -index 1 $lines] {
    lassign $line kind name old_master new_master
    if {[dict exists $banned_names $name]} {
      set reason "banned cell"
    } elseif {[is_filler $old_master] || [is_filler $new_master]} {
      set reason fill
    } else {
      set reason "timing repair"
    }
    puts $target [join [list $name $kind $old_master $new_master $reason] \t]
  }
  close $target
}

proc count_changes {lines} {
  set counts [dict create added 0 removed 0 resized 0 moved 0 fillers 0]
  foreach line $lines {
    lassign $line kind name old_master new_master
    if {[is_filler $old_master] || [is_filler $new_master]} {
      dict incr counts fillers
    } else {
      dict incr counts $kind
    }
  }
  return $counts
}
