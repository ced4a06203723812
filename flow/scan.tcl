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

# CHAIN ORDER
# A chain runs up the west half of its slice and back down the east half, so that both of its
# ends lie near the south edge, where the scan ports are.
proc order_slice {flops} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [concat $west $east]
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
    lassign [centre $inst] x y
    dict lappend domains $root [list $inst $x $y]
  }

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
    set flops [lsort -integer -index 1 [dict get $domains $root]]
    set count [llength $flops]
    for {set slice 0} {$slice < $share} {incr slice} {
      set first [expr {$slice * $count / $share}]
      set last [expr {($slice + 1) * $count / $share - 1}]
      set chain {}
      foreach flop [order_slice [lrange $flops $first $last]] {
        lappend chain [lindex $flop 0]
      }
      lappend chains [list $root $chain]
    }
  }

  set enable_sinks {}
  set chain_index 0
  foreach entry $chains {
    lassign $entry root chain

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

    puts [format "  chain %2d: %-8s %5d flops, %s to %s" $chain_index $root [llength $chain] \
      [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr chain_index
  }

  set scan_enable [net_of $block [$block findBTerm scan_en] scan_en]
  set levels [buffer_tree $block $enable_sinks $scan_enable]
  puts "Scan: $total flops in $chain_index chains, scan_en through $levels buffer levels"
}
