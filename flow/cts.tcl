source [file join [file dirname [info script]] config.tcl]
set_thread_count $thread_count

set input_stage place
source $flow_dir/load.tcl
set stage_dir $build_dir/cts
file mkdir $stage_dir
set summary {}
set dbu [$block getDefUnits]

# SRAM CLOCK PINS
# The SRAM clock pins leave their nets while the tree is built and join the register tree after it.
# Left on the clock net, they would get a macro tree of their own that clocks them well ahead of the
# flops around them, which costs hold buffers on every SRAM input.
set sram_clocks [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getName] in $sram_clock_pins && $net ne "NULL"} {
      dict lappend sram_clocks [$inst getName] [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "SRAMs off the clock nets: [dict size $sram_clocks]"

# CLOCK TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -apply_ndr $clock_ndr \
  {*}$cts_arguments
report_cts -out_file $stage_dir/cts.rpt

# LEAVES
# A leaf drives register clock pins and reaches its clock port through tree buffers alone, so no clock
# gate lies on its way.
proc buffer_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

set registers {}
foreach net [$block getNets] {
  set driver ""
  set clocked {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$master isSequential] && ![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend clocked [$iterm getInst]
    }
  }
  if {![llength $clocked] || $driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    continue
  }
  set root [buffer_root $net]
  if {$root eq ""} {
    continue
  }
  set parent [[$driver findITerm A] getNet]
  set taps [list $parent [$driver findITerm A]]
  foreach iterm [$parent getITerms] {
    set upper [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[$upper getMaster] getName]]} {
      lappend taps [[$upper findITerm A] getNet] [$upper findITerm A]
    }
  }
  foreach register $clocked {
    set box [$register getBBox]
    lappend registers [list $parent $root [$box xCenter] [$box yCenter] $taps]
  }
}

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a clock buffer of its own near its pins, driven from the net above the leaf of the
# register that lies nearest to it. A leaf buffer sized for its flops slews far past the limit with two
# SRAM clock pins (25 fF each) on it. The nets one and two levels above the leaves of nearby registers
# are kept for the balance below.
set sram_buffers [dict create]
dict for {name entries} $sram_clocks {
  set port [lindex $entries 0 1]
  set pin_x 0
  set pin_y 0
  foreach entry $entries {
    set box [[lindex $entry 0] getBBox]
    incr pin_x [expr {[$box xCenter] / [llength $entries]}]
    incr pin_y [expr {[$box yCenter] / [llength $entries]}]
  }
  set best ""
  set best_distance 0
  set nearby [dict create]
  foreach register $registers {
    lassign $register parent root x y taps
    if {$root ne $port} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $parent
      set best_distance $distance
    }
    if {$distance < $sram_search_radius * $dbu} {
      foreach {tree_net tap} $taps {
        dict set nearby [$tree_net getName] [list $tree_net $tap]
      }
    }
  }
  if {$best eq ""} {
    error "no register of the $port tree for $name"
  }

  set index [dict size $sram_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  foreach entry $entries {
    [lindex $entry 0] connect $net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  dict set sram_buffers $name [list $buffer [lindex $entries 0 0] $nearby]
  puts [format "  %s: %d clock pins from %s, nearest register %.1f um away" $name [llength $entries] \
    [$best getName] [expr {$best_distance / double($dbu)}]]
}
detailed_placement

# TREE AS BUILT
estimate_parasitics -placement
lappend summary [report_scenes "after the tree, before the constraints are read again"]

# PORT BUDGETS ON THE TREE
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# SRAM CLOCK BALANCE
# The SRAM buffer is slower than a leaf buffer, and the nearest register can hang from a short branch.
# Where an SRAM is clocked more than sram_clock_window from the mean register arrival at SS, its buffer
# takes its input from the nearby tree net whose arrival makes up the difference best.
proc arrival {pin} {
  with_output_to_variable text {report_arrival -scene func_slow -digits 3 $pin}
  if {![regexp {\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

set times [dict values [dict get [register_arrivals core_clk func_slow] func_slow]]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set moved 0
dict for {name entry} $sram_buffers {
  lassign $entry buffer sram_pin nearby
  set offset [expr {[arrival [pin_of $sram_pin]] - $mean}]
  if {abs($offset) <= $sram_clock_window} {
    continue
  }
  set wanted [expr {[arrival [pin_of [$buffer findITerm A]]] - $offset}]
  set choice ""
  dict for {net_name candidate} $nearby {
    lassign $candidate parent tap
    set gap [expr {abs([arrival [pin_of $tap]] - $wanted)}]
    if {$choice eq "" || $gap < $choice_gap} {
      set choice $parent
      set choice_gap $gap
    }
  }
  if {$choice ne "" && $choice ne [[$buffer findITerm A] getNet]} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $choice
    estimate_parasitics -placement
    incr moved
  }
  puts [format "  %s: %+.1f ps from the mean, now %+.1f ps on %s" $name $offset \
    [expr {[arrival [pin_of $sram_pin]] - $mean}] [[[$buffer findITerm A] getNet] getName]]
}
# A tree net that feeds SRAM buffers carries their input pins on top of its own leaves, and a weak driver
# there made its registers the latest of the tree (67 ps of spread at SS). Its driver is sized up.
set sized 0
dict for {name entry} $sram_buffers {
  set net [[[lindex $entry 0] findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[regexp {^BUFx[0-9]+f?_ASAP7_75t_([A-Z]+)$} [[$driver getMaster] getName] -> flavor]} {
      set master [[ord::get_db] findMaster ${sram_tree_driver}_ASAP7_75t_$flavor]
      if {[$driver getMaster] ne $master} {
        $driver swapMaster $master
        incr sized
      }
    }
  }
}
estimate_parasitics -placement
lappend summary "tree drivers of SRAM buffers sized to $sram_tree_driver: $sized"

set offsets {}
dict for {name entry} $sram_buffers {
  lappend offsets [expr {[arrival [pin_of [lindex $entry 1]]] - $mean}]
}
lappend summary [format "SRAM clocks at SS: %.1f to %+.1f ps from the mean register arrival of %.1f ps, %d buffers moved" \
  [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $mean $moved]

foreach clock {core_clk hclk} {
  lappend summary {*}[report_arrivals $clock $repair_scenes]
}
lappend summary [report_scenes "after the tree"]
report_check_types -max_slew -max_capacitance -max_fanout -violators

# SETUP REPAIR
repair_design
repair_timing -setup -max_passes $setup_repair_passes
lappend summary [report_scenes "after setup repair"]

# HOLD REPAIR
repair_timing -hold -hold_margin $hold_margin

# LEGALIZE
detailed_placement
check_placement
estimate_parasitics -placement
lappend summary [report_scenes "after hold repair and legalization"]
foreach scene {func_slow func_fast} {
  report_clock_latency -scenes $scene -digits 1
  report_clock_skew -scenes $scene -digits 1
}
foreach clock {core_clk hclk} {
  lappend summary {*}[report_arrivals $clock $repair_scenes]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# SAVE
global_connect
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog $stage_dir/$design.v
set report [open $stage_dir/summary.rpt w]
puts $report [join $summary \n]
close $report
puts [join $summary \n]
