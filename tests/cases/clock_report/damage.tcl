set project_dir [file dirname [file dirname [file dirname [file dirname [file normalize [info script]]]]]]
source $project_dir/flow/config.tcl

set source_db [setting DAMAGE_FROM ""]
set target_db [setting DAMAGE_TO ""]
set fault [setting DAMAGE ""]
if {$source_db eq "" || $target_db eq "" || $fault ni {weak-leaf open-sram}} {
  puts "usage: DAMAGE=weak-leaf|open-sram DAMAGE_FROM=ODB DAMAGE_TO=ODB, then damage.tcl in the layout tool"
  exit 2
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $source_db
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# WEAK LEAF
# The leaf buffer with the most register clock pins becomes the weakest buffer the flow may use, so that
# its registers arrive late and the clock's skew grows past its limit.
if {$fault eq "weak-leaf"} {
  set weakest [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set leaf ""
  set most 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set clocked 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr clocked
      }
    }
    if {$clocked > $most} {
      set most $clocked
      set leaf $driver
    }
  }
  if {$leaf eq ""} {
    error "no leaf buffer found"
  }
  puts "weak leaf: [$leaf getName] ([[$leaf getMaster] getName], $most registers) becomes [$weakest getName]"
  $leaf swapMaster $weakest
}

# OPEN SRAM CLOCK
if {$fault eq "open-sram"} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in $sram_clock_pins && [$iterm getNet] ne "NULL"} {
        puts "open SRAM clock: [$inst getName]/[[$iterm getMTerm] getName] taken off [[$iterm getNet] getName]"
        $iterm disconnect
        break
      }
    }
    break
  }
}

write_db $target_db
