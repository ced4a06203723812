source [file join [file dirname [info script]] config.tcl]
source $flow_dir/scan.tcl
set_thread_count $thread_count

# READ FLOORPLAN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_dir/floorplan/$design.odb
foreach sdc $sdc_files {
  read_sdc $sdc
}
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# COLUMN ENDS AND PAIR CHANNELS
# The wires of the channels beside the staging columns turn round the columns' ends, and global routing
# overflowed there when the cells took those gcells at the full density. The channel between the two
# columns of a staging pair holds the macro pins, and every wire from it to the logic crosses a column on
# M6, the one horizontal layer over the macros. Logic that the placer drew into a channel added crossings
# of its own (596 dispatch cells and 3,310 unnamed ones in pair 1's channel), and M6 over the columns
# filled to 100% and left about 700 shorts that detailed routing did not resolve. Global placement keeps
# the cells out of both kinds of blockage, which are taken away again before legalization, because the
# row-end and tap cells lie under them and the repair places its pin buffers there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set end_blockages {}

proc macro_box {pattern} {
  global block dbu
  set x0 1e9
  set y0 1e9
  set x1 -1e9
  set y1 -1e9
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      set x0 [expr {min($x0, [$box xMin] / double($dbu))}]
      set y0 [expr {min($y0, [$box yMin] / double($dbu))}]
      set x1 [expr {max($x1, [$box xMax] / double($dbu))}]
      set y1 [expr {max($y1, [$box yMax] / double($dbu))}]
    }
  }
  if {$x0 > $x1} {
    error "no macro matches $pattern"
  }
  return [list $x0 $y0 $x1 $y1]
}

proc add_blockage {x0 y0 x1 y1} {
  global block dbu end_blockages
  lappend end_blockages [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
}

foreach {pattern depth margin} $column_end_blockages {
  lassign [macro_box $pattern] x0 y0 x1 y1
  add_blockage [expr {$x0 - $margin}] [expr {$y0 - $depth}] [expr {$x1 + $margin}] $y0
  add_blockage [expr {$x0 - $margin}] $y1 [expr {$x1 + $margin}] [expr {$y1 + $depth}]
  puts [format "column end blockages of %s: %.2f um below %.2f and above %.2f um, %.2f to %.2f um" \
    $pattern $depth $y0 $y1 [expr {$x0 - $margin}] [expr {$x1 + $margin}]]
}

foreach {west east} $pair_channel_blockages {
  lassign [macro_box $west] west_x0 west_y0 west_x1 west_y1
  lassign [macro_box $east] east_x0 east_y0 east_x1 east_y1
  set y0 [expr {min($west_y0, $east_y0)}]
  set y1 [expr {max($west_y1, $east_y1)}]
  add_blockage $west_x1 $y0 $east_x0 $y1
  puts [format "pair channel blockage between %s and %s: %.2f to %.2f um, %.2f to %.2f um" \
    $west $east $west_x1 $east_x0 $y0 $y1]
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
stitch_scan_chains
global_placement -incremental -density $place_density
foreach blockage $end_blockages {
  odb::dbBlockage_destroy $blockage
}

# PORT BUFFERS
# Every port that switches gets a buffer of its own next to its pin, so that the port's load and
# drive stay those of one known cell. The scan ports exist only after stitching.
buffer_ports -inputs -outputs

# DESIGN REPAIR
estimate_parasitics -placement
repair_design

# SHARED TIES
# The repair gives every macro pin that is held constant a tie of its own, 1,215 of them for the SRAM write
# masks alone. Neighbouring pins of one macro share a tie again, tie_share at most, and the shared nets are
# kept whole under dont_touch, because every later repair would part them once more.
set block [ord::get_db_block]
set shared_ties 0
set tie_nets 0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set pins [dict create]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
      continue
    }
    foreach other [$net getITerms] {
      set tie [$other getInst]
      if {[$other isOutputSignal] && [string match TIE* [[$tie getMaster] getName]]} {
        dict lappend pins [[$tie getMaster] getName] [list $iterm $tie [[$iterm getBBox] yCenter]]
      }
    }
  }
  dict for {master entries} $pins {
    set entries [lsort -integer -index 2 $entries]
    for {set first 0} {$first < [llength $entries]} {incr first $tie_share} {
      set group [lrange $entries $first [expr {$first + $tie_share - 1}]]
      lassign [lindex $group [expr {[llength $group] / 2}]] kept_pin kept_tie
      set kept_net [$kept_pin getNet]
      foreach entry $group {
        lassign $entry pin tie
        if {$tie eq $kept_tie} {
          continue
        }
        set old_net [$pin getNet]
        $pin disconnect
        $pin connect $kept_net
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old_net
        incr shared_ties
      }
      $kept_net setDoNotTouch 1
      incr tie_nets
    }
  }
}
puts "Shared ties: $shared_ties removed, $tie_nets ties left on macro pins"
detailed_placement
check_placement

# PLACED TIMING
file mkdir $build_dir/place
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# WORST SLACK BY UNIT
# An endpoint belongs to the unit named by the first level of its instance name.
set worst [dict create]
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || $slack > 1e29} {
    continue
  }
  set unit ports
  if {![get_property $pin is_port]} {
    set cell [get_full_name [get_cells -of_objects $pin]]
    set unit [expr {[regexp {^([^./]+)[./]} $cell -> prefix] ? $prefix : "top"}]
  }
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack [get_full_name $pin]]
  }
}
set table [open $build_dir/place/unit_slack.rpt w]
foreach {unit entry} [lsort -stride 2 -index {1 0} -real $worst] {
  set line [format "%-16s %9.1f  %s" $unit {*}$entry]
  puts $line
  puts $table $line
}
close $table
report_checks -path_delay max -digits 1 -fields {slew cap fanout}

# SAVE
global_connect
write_db $build_dir/place/$design.odb
write_def $build_dir/place/$design.def
write_verilog $build_dir/place/$design.v

# PICTURE
exec env QT_QPA_PLATFORM=offscreen BUILD_DIR=$build_dir STAGE=place openroad -exit $flow_dir/picture.tcl \
  >@ stdout 2>@ stderr
