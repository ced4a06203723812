source [file join [file dirname [file dirname [file normalize [info script]]]] flow config.tcl]
set_thread_count $thread_count
set views_dir $build_dir/views

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $build_dir/final/$design.odb
set block [ord::get_db_block]

# RESERVED TRACKS
# The writer blocks the whole of M7. Its M7 obstructions are replaced by strips between the reserved
# tracks, each kept a minimum spacing clear of them, so the bus above the block keeps its tracks.
write_abstract_lef $views_dir/$design.raw.lef
set layer [[ord::get_db_tech] findLayer $reserved_layer]
set dbu [$block getDefUnits]
set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
set die [$block getDieArea]
set reserved_x {}
set index 0
foreach track_x [[$block findTrackGrid $layer] getGridX] {
  if {$index % $reserved_track_step == 0} {
    lappend reserved_x $track_x
  }
  incr index
}
set strips {}
set left [$die xMin]
foreach track_x [concat $reserved_x [list [expr {[$die xMax] + $clearance}]]] {
  set right [expr {$track_x - $clearance}]
  if {$right > $left} {
    lappend strips [format "      RECT %.4f %.4f %.4f %.4f ;" [expr {double($left) / $dbu}] \
      [expr {double([$die yMin]) / $dbu}] [expr {double($right) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  }
  set left [expr {$track_x + $clearance}]
}

# OBSTRUCTIONS
set source [open $views_dir/$design.raw.lef]
set lines [split [read $source] \n]
close $source
set output {}
set in_obstructions 0
set skipping 0
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "OBS"} {
    set in_obstructions 1
  } elseif {$in_obstructions && [lindex $words 0] eq "LAYER"} {
    set skipping [expr {[lindex $words 1] eq $reserved_layer}]
    if {$skipping} {
      continue
    }
  } elseif {$in_obstructions && $words eq "END"} {
    lappend output "    LAYER $reserved_layer ;" {*}$strips
    set in_obstructions 0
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
puts "abstract: [llength $strips] $reserved_layer obstruction strips around [llength $reserved_x] reserved tracks"
