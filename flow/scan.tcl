# FLOP SWAP
# Every DFFHQN flop, but for those named in scan_exclude, becomes the SDFH cell of the same drive
# and flavor. SE and SI stay open until the chains are stitched after placement.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swapped 0
  set excluded {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {![regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive flavor]} {
      continue
    }
    set skip 0
    foreach pattern $::scan_exclude {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {$skip} {
      lappend excluded $name
      continue
    }
    set twin [$db findMaster SDFH${drive}_$flavor]
    if {$twin eq "NULL"} {
      error "no scan twin for [$master getName] ($name)"
    }
    set replacement [odb::dbInst_create $block $twin ${name}_scan]
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$replacement findITerm $pin] connect $net
      }
    }
    odb::dbInst_destroy $inst
    $replacement rename $name
    incr swapped
  }

  set others [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]]} {
      dict incr others [$master getName]
    }
  }
  puts "Scan swap: $swapped flops now SDFH, [llength $excluded] excluded by name"
  dict for {master count} $others {
    puts "  left as they are: $count $master"
  }
}

# CLOCK ROOTS
# Follows a clock pin back through buffers, inverters and clock gates to the port that drives it.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# SCAN ENABLE TREE
proc buffer_tree {block sinks root_net} {
  set master [[ord::get_db] findMaster $::scan_buffer]
  set level 0
  while {[llength $sinks] > $::scan_leaf_fanout} {
    set next {}
    set group_index 0
    for {set first 0} {$first < [llength $sinks]} {incr first $::scan_leaf_fanout} {
      set group [lrange $sinks $first [expr {$first + $::scan_leaf_fanout - 1}]]
      set name scan_enable_${level}_$group_index
      set buffer [odb::dbInst_create $block $master ${name}_buffer]
      set net [odb::dbNet_create $block $name]
      set x 0
      set y 0
      foreach sink $group {
        lassign [centre [$sink getInst]] sink_x sink_y
        set x [expr {$x + $sink_x}]
        set y [expr {$y + $sink_y}]
        $sink connect $net
      }
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm Y] connect $net
      lappend next [$buffer findITerm A]
      incr group_index
    }
    set sinks $next
    incr level
  }
  foreach sink $sinks {
    $sink connect $root_net
  }
  return $level
}

# CLOCK BRANCHES
# Follows a clock pin back through buffers and inverters to the clock gate or the port that drives it.
proc clock_branch {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# CHAIN ORDER
# A scan link between two gated branches carries their whole skew, which hold repair pads in the shift
# mode. The flops of one clock gate therefore follow each other in a chain, and flops on the ungated tree
# are grouped by tile. The leaf buffers are not known yet, so within a group the chain goes from each flop
# to the nearest one left, which keeps neighbours on one leaf where the tree builder clusters them by place.
proc band_order {flops} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    lappend keyed [list [expr {int(floor($y / $::scan_band_dbu))}] $x $flop]
  }
  set ordered {}
  set east 1
  foreach band [lsort -integer -unique [lmap entry $keyed {lindex $entry 0}]] {
    set row [lsearch -all -inline -index 0 -integer $keyed $band]
    foreach entry [lsort -integer -index 1 [expr {$east ? "-increasing" : "-decreasing"}] $row] {
      lappend ordered [lindex $entry 2]
    }
    set east [expr {!$east}]
  }
  return $ordered
}

proc nearest {flops x y} {
  set best 0
  set best_distance 1e18
  set index 0
  foreach flop $flops {
    set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [list $best $best_distance]
}

proc walk_order {flops x y} {
  set ordered {}
  while {[llength $flops]} {
    set index [lindex [nearest $flops $x $y] 0]
    set flop [lindex $flops $index]
    lappend ordered $flop
    set flops [lreplace $flops $index $index]
    lassign $flop inst x y
  }
  return $ordered
}

proc centre_x {flops} {
  set x 0.0
  foreach flop $flops {
    set x [expr {$x + [lindex $flop 1]}]
  }
  return [expr {$x / [llength $flops]}]
}

# Returns the groups of one clock domain, each a list of flops {inst x y branch group}.
proc branch_groups {flops root} {
  set groups [dict create]
  foreach flop $flops {
    lassign $flop inst x y branch
    if {$branch eq $root} {
      set key [format "tile %d %d" [expr {int(floor($x / $::scan_tile_dbu))}] [expr {int(floor($y / $::scan_tile_dbu))}]]
    } else {
      set key $branch
    }
    dict lappend groups $key [list $inst $x $y $branch $key]
  }
  return [dict values $groups]
}

# Groups are taken from west to east by their centres and cut into chains of equal length, in bands within
# a group. Each chain starts at the south edge below its middle, where the scan ports are, and goes on to
# the piece of a group that holds the nearest flop.
proc order_chains {flops root share} {
  set groups [lsort -real -index 0 [lmap group [branch_groups $flops $root] {list [centre_x $group] $group}]]
  set sequence {}
  foreach entry $groups {
    lappend sequence {*}[band_order [lindex $entry 1]]
  }
  set count [llength $sequence]
  set south [[[ord::get_db_block] getCoreArea] yMin]
  set chains {}
  for {set slice 0} {$slice < $share} {incr slice} {
    set part [lrange $sequence [expr {$slice * $count / $share}] [expr {($slice + 1) * $count / $share - 1}]]
    set pieces [dict create]
    foreach flop $part {
      dict lappend pieces [lindex $flop 4] $flop
    }
    set pieces [dict values $pieces]
    set x [lindex [lsort -integer [lmap flop $part {lindex $flop 1}]] [expr {[llength $part] / 2}]]
    set y $south
    set chain {}
    while {[llength $pieces]} {
      set best 0
      set best_distance 1e18
      set index 0
      foreach piece $pieces {
        set distance [lindex [nearest $piece $x $y] 1]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lappend chain {*}[walk_order [lindex $pieces $best] $x $y]
      set pieces [lreplace $pieces $best $best]
      lassign [lindex $chain end] inst x y
    }
    lappend chains $chain
  }
  return $chains
}

proc can_end_chain {inst} {
  if {[string match $::scan_first_stage [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm QN] getNet]
  return [expr {$net eq "NULL" || [llength [$net getBTerms]] == 0}]
}

# Removes a net that nothing reads any more, with the cells that drove only it, back to the tie cell.
proc remove_unread {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach driver $drivers {
    foreach pin [$driver getITerms] {
      set other [$pin getNet]
      if {$other eq "NULL" || [$pin getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$pin isOutputSignal] && $other ne $net} {
        return
      }
      if {[$pin isInputSignal]} {
        lappend inputs $other
      }
    }
  }
  foreach driver $drivers {
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unread $input
  }
}

# STITCH
proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
      error "scan flop [$inst getName] has no clock port"
    }
    set branch [clock_branch [$inst findITerm CLK]]
    if {$branch eq ""} {
      error "scan flop [$inst getName] has no clock gate or port on its clock net"
    }
    lassign [centre $inst] x y
    dict lappend domains $root [list $inst $x $y $branch]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set ::scan_band_dbu [expr {round($::scan_band * $dbu)}]
  set ::scan_tile_dbu [expr {round($::scan_tile * $dbu)}]

  set total 0
  dict for {root flops} $domains {
    incr total [llength $flops]
    if {![dict exists $::scan_chains $root]} {
      error "[llength $flops] scan flops on $root, which has no chains"
    }
  }

  # Chains are numbered in the order of scan_chains, which the shift constraints follow.
  set chains {}
  dict for {root share} $::scan_chains {
    if {![dict exists $domains $root]} {
      error "no scan flops on $root"
    }
    foreach chain [order_chains [dict get $domains $root] $root $share] {
      set crossings 0
      foreach previous [lrange $chain 0 end-1] next [lrange $chain 1 end] {
        if {[lindex $previous 3] ne [lindex $next 3]} {
          incr crossings
        }
      }
      lappend chains [list $root [lmap flop $chain {lindex $flop 0}] $crossings]
    }
  }

  set enable_sinks {}
  set chain_index 0
  set total_crossings 0
  foreach entry $chains {
    lassign $entry root chain crossings
    incr total_crossings $crossings

    # No chain ends on a synchronizer's first stage, nor on a flop that already drives a port.
    set end [expr {[llength $chain] - 1}]
    while {$end > 0 && ![can_end_chain [lindex $chain $end]]} {
      incr end -1
    }
    if {$end < [llength $chain] - 1} {
      set chain [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]
    }

    set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
    set previous [net_of $block $scan_in "scan_in\[$chain_index\]"]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      lappend enable_sinks [$inst findITerm SE]
      set previous [net_of $block [$inst findITerm QN] [$inst getName]_qn]
    }

    # the last flop drives scan_out in place of the tie-off
    set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
    set old_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$old_net ne "NULL"} {
      remove_unread $old_net
    }

    puts [format "  chain %2d: %-8s %5d flops, %4d links across clock branches, %s to %s" $chain_index $root \
      [llength $chain] $crossings [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr chain_index
  }

  set scan_enable [net_of $block [$block findBTerm scan_en] scan_en]
  set levels [buffer_tree $block $enable_sinks $scan_enable]
  puts "Scan: $total flops in $chain_index chains, $total_crossings links across clock branches, scan_en through $levels buffer levels"
}
