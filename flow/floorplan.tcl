source [file join [file dirname [info script]] config.tcl]
set_thread_count $thread_count

# READ DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $design

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc bounds {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc snap {value step {mode round}} {
  set count [expr {$value / $step}]
  switch $mode {
    floor {set count [expr {floor($count + 1e-6)}]}
    ceil {set count [expr {ceil($count - 1e-6)}]}
    default {set count [expr {round($count)}]}
  }
  return [expr {$count * $step}]
}

# OUTLINE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Netlist area: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

if {[llength $frozen_die_area] == 4} {
  lassign $frozen_die_area die_x0 die_y0 die_x1 die_y1
} else {
  set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
  set core_width [snap [expr {sqrt($core_area / $aspect_ratio)}] $site_width]
  set core_height [snap [expr {$core_width * $aspect_ratio}] $row_height]
  set die_x0 0.0
  set die_y0 0.0
  set die_x1 [expr {$core_width + 2 * $core_margin}]
  set die_y1 [expr {$core_height + 2 * $core_margin}]
}
set core_x0 [expr {$die_x0 + $core_margin}]
set core_y0 [expr {$die_y0 + $core_margin}]
set core_x1 [expr {$die_x1 - $core_margin}]
set core_y1 [expr {$die_y1 - $core_margin}]

initialize_floorplan -die_area [list $die_x0 $die_y0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

puts [format "Die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] [expr {$core_x1 - $core_x0}] \
  [expr {$core_y1 - $core_y0}] \
  [expr {100 * ($cell_area + $macro_area) / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]]

# MACRO QUERIES
proc macros_matching {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc one_macro {pattern} {
  set found [macros_matching $pattern]
  if {[llength $found] != 1} {
    error "expected one macro for $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# The half of a staging macro is read from a generate index (g_half[1]) or from its own name
# (u_fixed_1_2), whichever the netlist has.
proc staging_half {inst kind} {
  set name [$inst getName]
  if {[regexp {g_half\\?\[(\d)\\?\]} $name -> half] || [regexp "u_${kind}_(\\d)(?:_|\\.|/|\\\\|$)" $name -> half]} {
    return $half
  }
  return ""
}

proc staging_macros {kind half} {
  set found {}
  foreach inst [macros_matching "u_${kind}"] {
    if {[staging_half $inst $kind] eq $half} {
      lappend found $inst
    }
  }
  return $found
}

set staging_columns {}
foreach half {0 1} {
  set fixed_column [staging_macros fixed $half]
  set string_column [staging_macros string $half]
  set offsets [staging_macros offsets $half]
  if {[llength $fixed_column] != 4 || [llength $string_column] != 4 || [llength $offsets] != 1} {
    error "half $half: [llength $fixed_column] fixed, [llength $string_column] string and [llength $offsets] offset macros"
  }
  if {$half == 0} {
    lappend fixed_column [one_macro {u_validity[./]}]
  }
  lappend string_column $offsets
  lappend staging_columns $fixed_column $string_column
}
set packet_buffers [macros_matching "^[string map {* .*} $packet_pattern]"]
if {[llength $packet_buffers] != 4} {
  error "expected four packet buffer macros under $packet_pattern, found [llength $packet_buffers]"
}
set placed_count [expr {[llength [join $staging_columns]] + 4}]
set macro_count [llength [macros_matching .]]
if {$placed_count != $macro_count} {
  error "macro plan covers $placed_count of $macro_count macros"
}

set regfile_width [microns [[[lindex $staging_columns 0 0] getMaster] getWidth]]
set buffer_width [microns [[[lindex $packet_buffers 0] getMaster] getWidth]]
set buffer_height [microns [[[lindex $packet_buffers 0] getMaster] getHeight]]

# MACRO COLUMNS
# The two staging pairs take whatever width the east buffers leave, so they sit as far apart as
# the outline allows. The backs of pair 1 and the west packet macros face each other across two
# halos, where no rows remain.
set back_gap [expr {2 * $macro_halo}]
set east_x [expr {$core_x1 - $buffer_width}]
set west_buffer_x [snap [expr {$east_x - $macro_channel - $buffer_width}] $site_width floor]
set pair_width [expr {2 * $regfile_width + $macro_channel}]
set pair_gap [expr {$west_buffer_x - $back_gap - $core_x0 - $ingest_strip - 2 * $pair_width}]
if {$pair_gap < $pair_gap_min} {
  error [format "outline too narrow: %.2f um between staging pairs, %.2f needed" $pair_gap $pair_gap_min]
}
puts [format "Staging pairs %.2f um apart, %.2f um behind pair 1" $pair_gap $back_gap]

set column_x {}
set x [snap [expr {$core_x0 + $ingest_strip}] $site_width ceil]
foreach pair {0 1} {
  lappend column_x $x
  set x [snap [expr {$x + $regfile_width + $macro_channel}] $site_width ceil]
  lappend column_x $x
  set x [snap [expr {$x + $regfile_width + $pair_gap}] $site_width floor]
}

# The staging macros' pins are M4 stubs 0.024 um long on the pin edge, and the SRAM's M4 supply strips
# start 0.048 um inside it, so a pin is reached from an M5 track by a via whose M4 enclosure must stay
# on the outer side of the pin. A column whose pin edge lay half an M5 pitch off the tracks left 600
# router markers along it; columns whose pin edge lay on a track, or up to 6 nm outside one, routed
# clean (runs/macro_pin_access.rst). Each column moves by whole sites toward its channel, which only
# widens the channel, until an M5 track lies on its pin edge or up to 6 nm outside it. Steps of one site
# shift the edge by 6 nm against the 48 nm track pitch, so seven steps cover every offset.
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set m5_track_first [lindex [$m5_grid getGridX] 0]
set m5_track_pitch [expr {[lindex [$m5_grid getGridX] 1] - $m5_track_first}]
set site_dbu [expr {round($site_width * $dbu)}]
set pin_slack_dbu [expr {round(0.006 * $dbu)}]
proc pin_edge_on_track {x orient width} {
  set direction [expr {$orient eq "R0" ? 1 : -1}]
  for {set step 0} {$step <= 7} {incr step} {
    set x_dbu [expr {round($x * $::dbu) + $direction * $step * $::site_dbu}]
    if {$orient eq "R0"} {
      # Pins on the west edge: a track at the edge or just west of it.
      set outside [expr {($x_dbu - $::m5_track_first) % $::m5_track_pitch}]
    } else {
      # Mirrored, pins on the east edge: a track at the edge or just east of it.
      set outside [expr {($::m5_track_first - ($x_dbu + round($width * $::dbu))) % $::m5_track_pitch}]
    }
    if {$outside <= $::pin_slack_dbu} {
      return [expr {$x_dbu / double($::dbu)}]
    }
  }
  error "no site near x = $x puts the $orient pin edge on an M5 track"
}
set aligned_x {}
foreach x $column_x orient {MY R0 MY R0} {
  set moved [pin_edge_on_track $x $orient $regfile_width]
  puts [format "  %s column at %.3f um, pin edge aligned from %.3f" $orient $moved $x]
  lappend aligned_x $moved
}
set column_x $aligned_x

proc place_fixed {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Pin edges face the shared channel of each pair: the west column is mirrored.
set column_bottom [expr {$core_y0 + ($core_y1 - $core_y0 - $staging_column_height) / 2}]
foreach column $staging_columns x $column_x orient {MY R0 MY R0} {
  set height 0.0
  foreach inst $column {
    set height [expr {$height + [microns [[$inst getMaster] getHeight]]}]
  }
  set y [snap [expr {$column_bottom + ($staging_column_height - $height) / 2}] $macro_grid_y ceil]
  foreach inst $column {
    place_fixed $inst $x $y $orient
    set y [expr {$y + [microns [[$inst getMaster] getHeight]]}]
  }
}

# Buffer A in the north-east corner, buffer B in the south-east.
set north_y [snap [expr {$core_y1 - $buffer_height}] $macro_grid_y floor]
set south_y [snap $core_y0 $macro_grid_y ceil]
lassign $packet_buffers a_west a_east b_west b_east
place_fixed $a_west $west_buffer_x $north_y MY
place_fixed $a_east $east_x $north_y R0
place_fixed $b_west $west_buffer_x $south_y MY
place_fixed $b_east $east_x $south_y R0

foreach inst [macros_matching .] {
  lassign [bounds $inst] x y
  puts [format "  %-40s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] $x $y]
}

# PINS
source $flow_dir/pins.tcl

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# SCAN FLOPS
source $flow_dir/scan.tcl
swap_scan_flops

# POWER GRID
source $flow_dir/pdn.tcl

# RESERVED M7 TRACKS
# The obstructions come after the grid: the grid generator keeps more than the minimum spacing to
# an obstruction, and would drop M7 wires that sit one track from a reserved one.
set tech [ord::get_db_tech]
set reserved [$tech findLayer $reserved_layer]
set track_grid [$block findTrackGrid $reserved]
set track_width [$reserved getWidth]
set reserved_count 0
set track_index 0
foreach track_x [$track_grid getGridX] {
  if {$track_index % $reserved_track_step == 0} {
    odb::dbObstruction_create $block $reserved [expr {$track_x - $track_width / 2}] \
      [[$block getDieArea] yMin] [expr {$track_x + $track_width / 2}] [[$block getDieArea] yMax]
    incr reserved_count
  }
  incr track_index
}
puts "Reserved $reserved_count of $track_index $reserved_layer tracks"

# SAVE
file mkdir $build_dir/floorplan
write_db $build_dir/floorplan/$design.odb
write_def $build_dir/floorplan/$design.def
