# PORT ORDER
proc byte_lanes {data keep first last} {
  set ports {}
  for {set lane $first} {$lane <= $last} {incr lane} {
    for {set bit 0} {$bit < 8} {incr bit} {
      lappend ports "$data\[[expr {8 * $lane + $bit}]\]"
    }
    lappend ports "$keep\[$lane\]"
  }
  return $ports
}

proc bus {name width} {
  set ports {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend ports "$name\[$bit\]"
  }
  return $ports
}

set west_ports [concat [byte_lanes arrow_tdata arrow_tkeep 0 31] \
  {arrow_tvalid arrow_tready arrow_tlast} [byte_lanes arrow_tdata arrow_tkeep 32 63]]
set east_ports [concat [byte_lanes row_tdata row_tkeep 0 15] \
  {row_tvalid row_tready row_tlast} [byte_lanes row_tdata row_tkeep 16 31]]
set south_ports [concat [bus scan_in 16] ahb_hsel [bus ahb_haddr 12] [bus ahb_htrans 2] ahb_hwrite \
  [bus ahb_hsize 3] [bus ahb_hburst 3] [bus ahb_hprot 4] [bus ahb_hwdata 32] ahb_hready \
  {hresetn hclk core_clk core_rst_n test_mode scan_en} \
  ahb_hreadyout [bus ahb_hrdata 32] ahb_hresp [bus scan_out 16]]

set port_count [llength [$block getBTerms]]
set ordered_count [llength [concat $west_ports $east_ports $south_ports]]
if {$port_count != $ordered_count} {
  error "pin order names $ordered_count ports, the netlist has $port_count"
}

# EDGE PLACEMENT
# A pin on the lowest side layer would start inside the M4 obstruction of a macro that stands at
# the edge, so such pins take the upper side layer.
proc macro_beside {edge_x y} {
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lassign [bounds $inst] x0 y0 x1 y1
    set near_edge [expr {abs($x1 - $edge_x) < 3.0 || abs($x0 - $edge_x) < 3.0}]
    set level [expr {$y >= $y0 - 0.5 && $y <= $y1 + 0.5}]
    if {$near_edge && $level} {
      return 1
    }
  }
  return 0
}

proc place_edge {ports edge start end layers} {
  set pitch [expr {($end - $start) / double([llength $ports])}]
  set index 0
  foreach port $ports {
    set position [expr {$start + ($index + 0.5) * $pitch}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      left {
        set location [list $::die_x0 $position]
      }
      right {
        set location [list $::die_x1 $position]
      }
      bottom {
        set location [list $position $::die_y0]
      }
    }
    if {$edge ne "bottom" && [macro_beside [lindex $location 0] $position]} {
      set layer [lindex $layers end]
    }
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($::dbu)}]
    if {$edge eq "bottom"} {
      set size [list $width $::pin_length]
    } else {
      set size [list $::pin_length $width]
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

set middle_y [expr {($die_y0 + $die_y1) / 2}]
set middle_x [expr {($die_x0 + $die_x1) / 2}]
set south_span [expr {[llength $south_ports] * $south_pin_pitch}]

place_edge $west_ports left [expr {$core_y0 + 1.0}] [expr {$core_y1 - 1.0}] $side_layers
place_edge $east_ports right [expr {$middle_y - $egress_span / 2}] [expr {$middle_y + $egress_span / 2}] $side_layers
place_edge $south_ports bottom [expr {$middle_x - $south_span / 2}] [expr {$middle_x + $south_span / 2}] $south_layer
