source [file join [file dirname [file normalize [info script]]] .. .. .. flow config.tcl]
set_thread_count $thread_count
source $project_dir/eco/changes.tcl
set case_dir [file normalize [setting CASE_DIR $build_dir/eco/replace_case]]
file mkdir $case_dir

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db [setting CASE_START $build_dir/final/$design.odb]
set block [ord::get_db_block]
set db [ord::get_db]

# DAMAGE
# Each entry takes a legal cell to banned ones of the same function. swap changes the master alone. rewire
# puts a banned cell in its place, pin by pin from the old pins or a tie (0 or 1). invert does the same
# with a banned inverting cell, and an inverter after it drives the old output.
set damage {
  INVx1    INVxp33     swap   {}
  NAND2x1  NAND2xp33   swap   {}
  NOR2x1   NOR2xp33    swap   {}
  AOI21x1  AOI21xp33   swap   {}
  OAI21x1  OAI21xp33   swap   {}
  AOI22x1  AOI22xp33   swap   {}
  OAI22x1  OAI22xp33   swap   {}
  NAND3x1  NAND3xp33   swap   {}
  NOR3x1   NOR3xp33    swap   {}
  AO33x2   AO333x1     rewire {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 A1 C2 A2 C3 A3}
  OA33x2   OA333x2     rewire {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 A1 C2 A2 C3 A3}
  AO332x1  AO333x2     rewire {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2 C3 C1}
  OA332x1  OA333x1     rewire {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2 C3 C1}
  AO32x1   AOI32xp33   invert {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2}
  AO222x2  AOI222xp33  invert {A1 A1 A2 A2 B1 B1 B2 B2 C1 C1 C2 C2}
  OA222x2  OAI222xp33  invert {A1 A1 A2 A2 B1 B1 B2 B2 C1 C1 C2 C2}
  AO331x1  AOI331xp33  invert {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C}
  OA331x1  OAI331xp33  invert {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1}
  AO33x2   AOI333xp33  invert {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 A1 C2 A2 C3 A3}
  OA33x2   OAI333xp33  invert {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 A1 C2 A2 C3 A3}
  OA22x2   OAI32xp33   invert {A1 A1 A2 A2 A3 A1 B1 B1 B2 B2}
  AO31x2   AOI311xp33  invert {A1 A1 A2 A2 A3 A3 B B C B}
  AO32x1   AOI321xp33  invert {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 C 0}
  AO21x1   A2O1A1Ixp33 invert {A1 A1 A2 A2 B B C 1}
  OA21x2   O2A1O1Ixp33 invert {A1 A1 A2 A2 B B C 0}
}
set per_kind [setting CASE_PER_KIND 2]

# Ties come from the nets of the design's own tie cells.
set tie_nets {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match TIEHI* $master_name] && ![dict exists $tie_nets 1]} {
    dict set tie_nets 1 [[$inst findITerm H] getNet]
  } elseif {[string match TIELO* $master_name] && ![dict exists $tie_nets 0]} {
    dict set tie_nets 0 [[$inst findITerm L] getNet]
  }
}

remove_fillers
set start [snapshot_instances $block]
set used [dict create]
set lines {}
set count 0
foreach {from to kind pin_map} $damage {
  set taken 0
  foreach inst [$block getInsts] {
    if {$taken >= $per_kind} {
      break
    }
    set name [$inst getName]
    if {[dict exists $used $name] || ![regexp "^${from}_(ASAP7_75t_\[A-Z\]+)\$" [[$inst getMaster] getName] -> suffix]} {
      continue
    }
    set master [$db findMaster ${to}_$suffix]
    if {$master eq "NULL"} {
      error "no master ${to}_$suffix"
    }
    dict set used $name 1
    incr taken
    incr count
    lappend lines "$kind $name [[$inst getMaster] getName] -> ${to}_$suffix"
    if {$kind eq "swap"} {
      $inst swapMaster $master
      continue
    }

    set nets [dict create]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        $iterm disconnect
      }
    }
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set new_inst [odb::dbInst_create $block $master $name]
    $new_inst setOrient $orient
    $new_inst setLocation $x $y
    $new_inst setPlacementStatus PLACED
    foreach {pin source} $pin_map {
      set net [expr {$source in {0 1} ? [dict get $tie_nets $source] : [dict get $nets $source]}]
      [$new_inst findITerm $pin] connect $net
    }
    if {$kind eq "rewire"} {
      [$new_inst findITerm Y] connect [dict get $nets Y]
      continue
    }
    set middle [odb::dbNet_create $block ${name}_damage]
    [$new_inst findITerm Y] connect $middle
    set inverter [odb::dbInst_create $block [$db findMaster INVx1_$suffix] ${name}_damage_inv]
    $inverter setOrient $orient
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    [$inverter findITerm A] connect $middle
    [$inverter findITerm Y] connect [dict get $nets Y]
  }
  if {$taken < $per_kind} {
    error "only $taken instances of $from to damage"
  }
}

# LEGAL COPY
set locked [lock_unchanged $block $start]
detailed_placement
unlock $locked
check_placement
filler_placement $fill_cells
global_connect

write_db $case_dir/damaged.odb
write_verilog -remove_cells $fill_cells $case_dir/damaged.v
set target [open $case_dir/damage.txt w]
puts $target [join $lines \n]
close $target
puts "damaged $count instances, see $case_dir/damage.txt"
