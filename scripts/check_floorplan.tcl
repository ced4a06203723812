set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/config.tcl
source $project_dir/flow/scan.tcl

set layout [setting CHECK_DEF $build_dir/place/$design.def]
if {![file exists $layout]} {
  puts "FAIL layout: $layout is missing"
  exit 1
}
set stage [setting CHECK_STAGE placed]
if {$stage ni {placed routed}} {
  puts "FAIL layout: stage $stage is neither placed nor routed"
  exit 1
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $layout

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set failures 0
set open_items 0

# OPEN ITEMS
# A verdict that fails while tb/pending lists it (its name with hyphens, as a key of the project's
# own) is printed as open and does not fail the check, as the sign-off treats its own pending rows.
set pending_keys {}
set pending_file [setting PENDING_FILE $project_dir/tb/pending]
if {![file exists $pending_file]} {
  puts "FAIL pending: $pending_file is missing"
  exit 1
}
set pending_source [open $pending_file]
foreach line [split [read $pending_source] \n] {
  if {[regexp {^([A-Za-z0-9_*-]+)\s} $line -> key] && [string first : $key] < 0} {
    lappend pending_keys $key
  }
}
close $pending_source

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc bounds {object} {
  set box [$object getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc verdict {name passed detail} {
  if {$passed} {
    puts "PASS $name: $detail"
  } elseif {[string map {_ -} $name] in $::pending_keys} {
    puts "OPEN $name: $detail (listed in tb/pending)"
    incr ::open_items
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

set die [$block getDieArea]
lassign [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]] die_x0 die_y0 die_x1 die_y1
set core [$block getCoreArea]
lassign [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]] core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# OUTLINE AND UTILIZATION
set ratio [expr {$core_height / $core_width}]
verdict aspect [expr {abs($ratio - $aspect_ratio) < 0.01}] [format "core %.3f x %.3f um, height over width %.3f" \
  $core_width $core_height $ratio]
if {[llength $frozen_die_area] == 4} {
  set same 1
  foreach placed [list $die_x0 $die_y0 $die_x1 $die_y1] frozen $frozen_die_area {
    set same [expr {$same && abs($placed - $frozen) < 0.001}]
  }
  verdict outline $same "die [list $die_x0 $die_y0 $die_x1 $die_y1], frozen $frozen_die_area"
}

set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  set used [expr {$used + $area}]
}
set utilization [expr {$used / ($core_width * $core_height)}]
if {$stage eq "placed"} {
  verdict utilization [expr {$utilization >= $core_utilization - 0.005 && $utilization <= $utilization_limit}] \
    [format "%.1f%% of the core (cells, taps and macros), between %.1f%% and %.1f%%" [expr {100 * $utilization}] \
    [expr {100 * $core_utilization}] [expr {100 * $utilization_limit}]]
}

# The start figure is the synthesized netlist's cells and macros over this core. The outline is sized
# from it at the starting utilization, and rounding the core to whole sites and rows moves it by under
# 0.1 points, so a figure more than 0.5 points off means the outline no longer fits the netlist.
set netlist_area 0.0
set netlist_cells 0
set modules 0
set unknown [dict create]
if {[file exists $netlist]} {
  set source [open $netlist]
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*module\s} $line]} {
      incr modules
      continue
    }
    if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> cell_name]} {
      continue
    }
    set master [[ord::get_db] findMaster $cell_name]
    if {$master eq "NULL"} {
      dict incr unknown $cell_name
      continue
    }
    incr netlist_cells
    set netlist_area [expr {$netlist_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  close $source
}
set start [expr {$netlist_area / ($core_width * $core_height)}]
if {![file exists $netlist]} {
  set detail "netlist $netlist is missing"
} elseif {$modules != 1 || [dict size $unknown] > 0} {
  set detail "$modules modules and [dict size $unknown] unknown cell types ([lrange [dict keys $unknown] 0 4]) in $netlist"
} else {
  set detail [format "%.2f%% of the core from %d synthesized cells and macros (%.1f um2), target %.1f%%" \
    [expr {100 * $start}] $netlist_cells $netlist_area [expr {100 * $core_utilization}]]
}
verdict start_utilization [expr {$modules == 1 && [dict size $unknown] == 0 && $netlist_cells > 0 &&
  abs($start - $core_utilization) <= 0.005}] $detail

# After routing the figure also holds the clock tree and the timing repair. It may fall at most 0.5 points
# below the start, because the taps and the scan swap alone add about 3.6 points, and only a loss of cells
# on a large scale takes that back. The ceiling stays the placed one, because the tree and the repair cells
# take the room that the ceiling keeps at placement, and what remains is left for later ECOs.
if {$stage eq "routed"} {
  verdict final_utilization [expr {$utilization >= $start - 0.005 && $utilization <= $utilization_limit}] \
    [format "%.1f%% of the core (cells but fill, taps and macros), start %.1f%%, at most %.1f%%" \
    [expr {100 * $utilization}] [expr {100 * $start}] [expr {100 * $utilization_limit}]]
}

# MACROS
set wrong {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY} || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend wrong "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
  }
}
verdict macro_orientation [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? [join $wrong ", "] : "[llength $macros] macros, all R0 or MY and fixed"}]

# The pin edge of a macro is its west edge in R0 and its east edge in MY. It must face a channel, or the
# ingest strip at the core's west edge.
proc clearance {inst side} {
  lassign [bounds $inst] x0 y0 x1 y1
  set gap [expr {$side eq "west" ? $x0 - $::core_x0 : $::core_x1 - $x1}]
  foreach other $::macros {
    if {$other eq $inst} {
      continue
    }
    lassign [bounds $other] ox0 oy0 ox1 oy1
    if {$oy1 <= $y0 || $oy0 >= $y1} {
      continue
    }
    if {$side eq "west" && $ox1 <= $x0} {
      set gap [expr {min($gap, $x0 - $ox1)}]
    } elseif {$side eq "east" && $ox0 >= $x1} {
      set gap [expr {min($gap, $ox0 - $x1)}]
    }
  }
  return $gap
}

set narrow {}
set least 1e9
foreach inst $macros {
  set side [expr {[$inst getOrient] eq "R0" ? "west" : "east"}]
  set gap [clearance $inst $side]
  set least [expr {min($least, $gap)}]
  if {$gap < [dict get $keepout_limits channel] - 0.001} {
    lappend narrow [format "%s %.2f um" [$inst getName] $gap]
  }
}
verdict pin_channels [expr {[llength $narrow] == 0}] [expr {[llength $narrow] ? [join $narrow ", "] :
  [format "every pin edge faces at least %.2f um" $least]}]

set west_macro [lindex [lsort -real -index 1 [lmap inst $macros {list $inst [lindex [bounds $inst] 0]}]] 0]
set strip [expr {[lindex $west_macro 1] - $core_x0}]
verdict ingest_strip [expr {$strip >= [dict get $keepout_limits ingest] - 0.001}] \
  [format "%.2f um from the core edge to %s" $strip [[lindex $west_macro 0] getName]]

set halo_hits 0
foreach row [$block getRows] {
  lassign [bounds $row] rx0 ry0 rx1 ry1
  foreach inst $macros {
    lassign [bounds $inst] x0 y0 x1 y1
    if {$rx0 < $x1 + $macro_halo - 0.001 && $rx1 > $x0 - $macro_halo + 0.001 &&
        $ry0 < $y1 + $macro_halo - 0.001 && $ry1 > $y0 - $macro_halo + 0.001} {
      incr halo_hits
    }
  }
}
verdict macro_halos [expr {$halo_hits == 0}] "$halo_hits rows within $macro_halo um of a macro"

set short_rows 0
foreach row [$block getRows] {
  lassign [bounds $row] rx0 ry0 rx1 ry1
  if {$rx1 - $rx0 < [dict get $keepout_limits row] - 0.001} {
    incr short_rows
  }
}
verdict row_width [expr {$short_rows == 0}] \
  "$short_rows of [llength [$block getRows]] rows narrower than [dict get $keepout_limits row] um"

# PIN SIDES
set middle_y [expr {($die_y0 + $die_y1) / 2}]
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    lappend misplaced "$name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  lassign [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] x0 y0 x1 y1
  set edge inside
  if {abs($x0 - $die_x0) < 0.001} {
    set edge west
  } elseif {abs($x1 - $die_x1) < 0.001} {
    set edge east
  } elseif {abs($y0 - $die_y0) < 0.001} {
    set edge south
  } elseif {abs($y1 - $die_y1) < 0.001} {
    set edge north
  }
  if {[string match arrow_* $name]} {
    set ok [expr {$edge eq "west" && $layer in $side_layers}]
  } elseif {[string match row_* $name]} {
    set y [expr {($y0 + $y1) / 2}]
    set ok [expr {$edge eq "east" && $layer in $side_layers && abs($y - $middle_y) <= $egress_span / 2}]
  } else {
    set ok [expr {$edge eq "south" && $layer eq $south_layer}]
  }
  if {!$ok} {
    lappend misplaced "$name on $edge edge, $layer"
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] [expr {[llength $misplaced] ?
  [join [lrange $misplaced 0 9] ", "] : "[llength [$block getBTerms]] pins on their edges and layers"}]

# RESERVED M7 TRACKS
set reserved [$tech findLayer $reserved_layer]
set half_width [expr {[$reserved getWidth] / 2}]
set track_grid [$block findTrackGrid $reserved]
set blocked [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $reserved && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    dict set blocked [expr {([$box xMin] + [$box xMax]) / 2}] 1
  }
}
set expected 0
set missing 0
set reserved_x {}
set index 0
foreach track_x [$track_grid getGridX] {
  if {$index % $reserved_track_step == 0} {
    incr expected
    lappend reserved_x $track_x
    if {![dict exists $blocked $track_x]} {
      incr missing
    }
  }
  incr index
}
verdict reserved_tracks [expr {$missing == 0 && $expected > 0}] \
  "$expected of $index $reserved_layer tracks reserved, $missing without a full-height obstruction"

set intruders 0
set m7_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {[$box isVia] || $layer ne $reserved} {
        continue
      }
      incr m7_wires
      foreach track_x $reserved_x {
        if {[$box xMin] < $track_x + $half_width && [$box xMax] > $track_x - $half_width} {
          incr intruders
        }
      }
    }
  }
}
verdict grid_off_reserved [expr {$intruders == 0 && $m7_wires > 0}] \
  "$m7_wires supply wires on $reserved_layer, $intruders on a reserved track"

# Regular wiring of every net, with the M7 enclosures of its vias and the router's patches. A shape lies
# on a reserved track where its x span overlaps the track's obstruction strip.
set reserved_x [lsort -integer $reserved_x]
proc on_reserved_track {x0 x1} {
  set index [expr {[lsearch -integer -sorted -bisect $::reserved_x [expr {$x0 - $::half_width}]] + 1}]
  set track_x [lindex $::reserved_x $index]
  return [expr {$track_x ne "" && $track_x < $x1 + $::half_width}]
}

set wired_nets 0
set signal_shapes 0
set signal_intruders {}
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr wired_nets
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    set spans {}
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set via_x [lindex [$shape getViaXY] 0]
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $reserved} {
          lappend spans [list [expr {$via_x + [$box xMin]}] [expr {$via_x + [$box xMax]}]]
        }
      }
    } elseif {[$shape getTechLayer] eq $reserved} {
      lappend spans [list [$shape xMin] [$shape xMax]]
    }
    foreach span $spans {
      incr signal_shapes
      if {[on_reserved_track {*}$span]} {
        lappend signal_intruders [format "%s at x %.3f" [$net getName] [microns [lindex $span 0]]]
      }
    }
  }
}
if {$stage eq "routed" && $wired_nets == 0} {
  verdict signal_off_reserved 0 "no regular wiring in the routed layout"
} elseif {$wired_nets > 0} {
  set detail "$signal_shapes $reserved_layer shapes of $wired_nets routed nets, [llength $signal_intruders] on a reserved track"
  if {[llength $signal_intruders]} {
    append detail " ([join [lrange $signal_intruders 0 4] ", "])"
  }
  verdict signal_off_reserved [expr {$expected > 0 && [llength $signal_intruders] == 0}] $detail
} else {
  puts "  signal_off_reserved: no regular wiring before routing, judged on the routed layout"
}

# M8 OVER M6
set unsupported 0
set m8_count 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set lower {}
  set upper {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      switch [[$box getTechLayer] getName] {
        M6 {lappend lower [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]}
        M8 {lappend upper [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]}
      }
    }
  }
  foreach strap $upper {
    lassign $strap x0 y0 x1 y1
    incr m8_count
    set found 0
    foreach under $lower {
      lassign $under ux0 uy0 ux1 uy1
      if {$uy0 + $uy1 == $y0 + $y1 && $ux0 < $x1 && $ux1 > $x0} {
        set found 1
        break
      }
    }
    if {!$found} {
      incr unsupported
    }
  }
}
verdict m8_over_m6 [expr {$unsupported == 0 && $m8_count > 0}] "$m8_count M8 straps, $unsupported without an M6 strap of their net below"

# ROUTING LAYERS
set top_signal [lindex [split $signal_layers -] 1]
set top_clock [lindex [split $clock_layers -] 1]
set source [open $layout]
set text [read $source]
close $source
set nets_start [string first "\nNETS " $text]
set nets_end [string first "\nEND NETS" $text]
set high_wires "no NETS section, so"
if {$nets_start >= 0 && $nets_end > $nets_start} {
  set upper {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [$reserved getRoutingLevel]} {
      lappend upper [$layer getName]
    }
  }
  set high_wires [regexp -all "(?:ROUTED|NEW) (?:[join $upper |]) " [string range $text $nets_start $nets_end]]
}
verdict routing_layers [expr {$top_signal eq $reserved_layer && $top_clock eq $reserved_layer && $high_wires eq "0"}] \
  "signal $signal_layers, clock $clock_layers, $high_wires signal wires above $reserved_layer"

# SLVT SHARE
# Fill and decap cells (class CORE SPACER), taps (CORE WELLTAP), end caps and antenna diodes have no
# logic function and are left out, as are the macros. Ties, buffers and the clock tree count.
set slvt_limit 0.32
set physical [dict create]
set flavors [dict create]
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    continue
  }
  if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    dict incr physical $type
    continue
  }
  incr logic_cells
  if {![regexp {_(L|R|SL)$} [$master getName] -> flavor]} {
    set flavor other
  }
  dict incr flavors $flavor
}
set slvt_cells [expr {[dict exists $flavors SL] ? [dict get $flavors SL] : 0}]
set slvt_share [expr {$slvt_cells / double(max($logic_cells, 1))}]
puts "  standard cells by threshold: [lsort -stride 2 $flavors], left out: [lsort -stride 2 $physical]"
verdict slvt_share [expr {$logic_cells > 0 && $slvt_share <= $slvt_limit}] [format \
  "%d of %d standard cells SLVT (%.1f%%), at most %.0f%%" $slvt_cells $logic_cells [expr {100 * $slvt_share}] \
  [expr {100 * $slvt_limit}]]

# SCAN CHAINS
set unswapped {}
set scan_flops [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[string match DFFHQN* $master]} {
    set excluded 0
    foreach pattern $scan_exclude {
      set excluded [expr {$excluded || [string match $pattern [$inst getName]]}]
    }
    if {!$excluded} {
      lappend unswapped [$inst getName]
    }
  }
}
verdict scan_swap [expr {[llength $unswapped] == 0 && [dict size $scan_flops] > 0}] \
  "[dict size $scan_flops] scan flops, [llength $unswapped] plain DFFHQN flops left"

# Repair puts buffers and inverter pairs into the links, so the next stage is looked for behind every
# cell with one input and one output whose Liberty function is a buffer or an inverter.
foreach lib $slow_libs {
  read_liberty $lib
}
set repeaters [dict create]
set unclassified {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set inputs {}
    set outputs {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      switch [$mterm getIoType] {
        INPUT {lappend inputs [$mterm getName]}
        default {lappend outputs [$mterm getName]}
      }
    }
    if {[$master isBlock] || [llength $inputs] != 1 || [llength $outputs] != 1} {
      continue
    }
    set cell [get_lib_cells -quiet */[$master getName]]
    if {[llength $cell] == 1 && [get_property $cell is_inverter]} {
      dict set repeaters [$master getName] [list [lindex $outputs 0] 1]
    } elseif {[llength $cell] == 1 && [get_property $cell is_buffer]} {
      dict set repeaters [$master getName] [list [lindex $outputs 0] 0]
    } else {
      lappend unclassified [$master getName]
    }
  }
}
set inverter_masters [llength [lsearch -all -index 1 [dict values $repeaters] 1]]
puts "  [dict size $repeaters] buffer and inverter masters followed ($inverter_masters inverting),\
  [llength $unclassified] other masters with one input and one output"

# Returns each chain stage behind a net with the count of inverters on the way to it.
proc scan_successors {net} {
  set found {}
  set pending [list [list $net 0]]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net inverters
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    # A flop's QN can also drive a functional output (the egress registers do), so only a scan
    # output ends a chain.
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list [$bterm getName] $inverters]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list $inst $inverters]
      } elseif {[dict exists $::repeaters $master] && [$iterm isInputSignal]} {
        lassign [dict get $::repeaters $master] output inverting
        set output_net [[$inst findITerm $output] getNet]
        if {$output_net ne "NULL"} {
          lappend pending [list $output_net [expr {$inverters + $inverting}]]
        }
      }
    }
  }
  return $found
}

set chain_faults {}
set chain_index 0
set links 0
set inverting_links 0
set odd_links {}
set total_inverters 0
dict for {root share} $scan_chains {
  for {set slice 0} {$slice < $share} {incr slice} {
    set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
    set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
    set net [$scan_in getNet]
    set length 0
    set last ""
    set ended 0
    set chain_inverters 0
    while {$net ne "NULL" && $length <= [dict size $scan_flops]} {
      set next [scan_successors $net]
      if {[llength $next] != 1} {
        lappend chain_faults "chain $chain_index forks or stops after $length flops"
        break
      }
      lassign [lindex $next 0] flop inverters
      incr links
      incr chain_inverters $inverters
      if {$inverters > 0} {
        incr inverting_links
      }
      if {$inverters % 2} {
        lappend odd_links "chain $chain_index link [expr {$length + 1}], $inverters before\
          [expr {[string match scan_* $flop] ? $flop : [$flop getName]}]"
      }
      if {$flop eq [$scan_out getName]} {
        set ended 1
        break
      }
      if {[string match scan_* $flop]} {
        lappend chain_faults "chain $chain_index reaches $flop"
        break
      }
      set flop_root [clock_root [$flop findITerm CLK]]
      if {$flop_root ne $root} {
        lappend chain_faults "chain $chain_index: [$flop getName] on $flop_root, not $root"
      }
      if {[clock_root [$flop findITerm SE]] ne "scan_en"} {
        lappend chain_faults "chain $chain_index: [$flop getName] SE not driven from scan_en"
      }
      dict incr scan_flops [$flop getName]
      set last [$flop getName]
      incr length
      set net [[$flop findITerm QN] getNet]
    }
    if {!$ended} {
      lappend chain_faults "chain $chain_index does not reach [$scan_out getName]"
    } elseif {[string match $scan_first_stage $last]} {
      lappend chain_faults "chain $chain_index ends on synchronizer stage $last"
    }
    puts [format "  chain %2d: %-8s %5d flops, %3d inverters" $chain_index $root $length $chain_inverters]
    incr total_inverters $chain_inverters
    incr chain_index
  }
}
set unchained 0
set repeated 0
dict for {name count} $scan_flops {
  if {$count == 0} {
    incr unchained
  } elseif {$count > 1} {
    incr repeated
  }
}
set ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
verdict scan_chains [expr {[llength $chain_faults] == 0 && $unchained == 0 && $repeated == 0 && $chain_index == $ports}] \
  [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 5] "; "] :
  "$chain_index chains for $ports scan ports, one clock each, $unchained scan flops outside them, $repeated in two"}]

# Every link is stitched from QN straight to SI and must keep that polarity, whatever repair put into it.
verdict scan_polarity [expr {$links > 0 && [llength $odd_links] == 0}] [expr {[llength $odd_links] ?
  "odd inverter count in [llength $odd_links] of $links links: [join [lrange $odd_links 0 4] "; "]" :
  "$links links traced, $inverting_links through $total_inverters inverters, none with an odd count"}]

if {$failures} {
  puts "$failures checks failed, $open_items open"
  exit 1
}
if {$open_items} {
  puts "all checks passed but $open_items open items listed in tb/pending"
} else {
  puts "all checks passed"
}
