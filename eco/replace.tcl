# CELL NAMES
proc read_words {path} {
  set source [open $path]
  set words [regexp -all -inline {\S+} [read $source]]
  close $source
  return $words
}

proc split_cell_name {name} {
  if {[regexp {^(.+?)(x[0-9p]+f?)_(ASAP7_75t_[A-Z]+)$} $name -> family drive suffix]} {
    return [list $family $drive $suffix]
  }
  return {}
}

proc signal_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend pins [$mterm getName]
    }
  }
  return [lsort $pins]
}

proc input_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return [lsort $pins]
}

# LEGAL CELLS
# A cell is legal when the library has it and no pattern of the updated don't-use list matches it.
proc index_masters {} {
  set ::masters_by_family [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set parts [split_cell_name [$master getName]]
      if {[llength $parts]} {
        lassign $parts family drive suffix
        dict lappend ::masters_by_family $family,$suffix $master
      }
    }
  }
}

proc is_legal {name} {
  foreach pattern $::eco_dont_use {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

# Smallest legal member of a family, with the given signal pins if any are given.
proc smallest_legal {family suffix {pins {}}} {
  set best ""
  if {![dict exists $::masters_by_family $family,$suffix]} {
    return ""
  }
  foreach master [dict get $::masters_by_family $family,$suffix] {
    if {![is_legal [$master getName]]} {
      continue
    }
    if {[llength $pins] && [signal_pins $master] ne $pins} {
      continue
    }
    if {$best eq "" || [$master getWidth] < [$best getWidth]} {
      set best $master
    }
  }
  return $best
}

proc simple_gate {kind count suffix} {
  if {$kind eq "INV"} {
    return [smallest_legal INV $suffix]
  }
  return [smallest_legal $kind$count $suffix]
}

# REPLACEMENT PLANS
# A plan is either {resize MASTER} or {decompose CELLS}, each cell {MASTER {PIN KEY ...}}. A key names an input
# pin of the banned cell (in:PIN), its output (out) or a new net (net:N).
proc letter_groups {pins} {
  set groups [dict create]
  foreach pin $pins {
    dict lappend groups [string index $pin 0] $pin
  }
  return [dict values $groups]
}

# One gate of a kind over the given keys, or the gate of the opposite sense and an inverter where the
# inverting or wide gate has no legal size.
proc gate_cells {kind keys output suffix counter_var} {
  upvar $counter_var counter
  set letters {A B C D E}
  set count [llength $keys]
  set opposite [dict get {AND NAND NAND AND OR NOR NOR OR} $kind]
  set master [simple_gate $kind $count $suffix]
  set inverted 0
  if {$master eq ""} {
    set master [simple_gate $opposite $count $suffix]
    set inverted 1
  }
  set inverter [simple_gate INV 1 $suffix]
  if {$master eq "" || ($inverted && $inverter eq "")} {
    error "no legal $kind$count or $opposite$count with an inverter for $suffix"
  }
  set pins {}
  foreach key $keys letter [lrange $letters 0 [expr {$count - 1}]] {
    lappend pins $letter $key
  }
  if {!$inverted} {
    return [list [list $master [concat $pins [list Y $output]]]]
  }
  set middle net:[incr counter]
  return [list [list $master [concat $pins [list Y $middle]]] [list $inverter [list A $middle Y $output]]]
}

proc replacement_plan {master} {
  lassign [split_cell_name [$master getName]] family drive suffix
  set pins [signal_pins $master]
  set inputs [input_pins $master]

  set size [smallest_legal $family $suffix $pins]
  if {$size ne ""} {
    return [list resize $size]
  }

  set inverter [simple_gate INV 1 $suffix]
  set counter 0
  if {[regexp {^(AOI|OAI|AO|OA)(\d+)$} $family -> kind digits]} {
    # The non-inverting twin and an inverter, or the inverting twin and an inverter.
    set twin_kind [dict get {AOI AO OAI OA AO AOI OA OAI} $kind]
    set twin [smallest_legal $twin_kind$digits $suffix $pins]
    if {$twin ne "" && $inverter ne ""} {
      set map {}
      foreach pin $inputs {
        lappend map $pin in:$pin
      }
      return [list decompose [list [list $twin [concat $map {Y net:0}]] [list $inverter {A net:0 Y out}]]]
    }

    # Two levels: a gate for each group of like-lettered pins, then one gate across the groups.
    set inner [expr {[string match AO* $kind] ? "AND" : "OR"}]
    set outer [expr {[string match AO* $kind] ? "OR" : "AND"}]
    if {[string index $kind end] eq "I"} {
      set outer [dict get {OR NOR AND NAND} $outer]
    }
    set cells {}
    set terms {}
    foreach group [letter_groups $inputs] {
      if {[llength $group] == 1} {
        lappend terms in:[lindex $group 0]
        continue
      }
      set keys {}
      foreach pin $group {
        lappend keys in:$pin
      }
      set term net:[incr counter]
      lappend cells {*}[gate_cells $inner $keys $term $suffix counter]
      lappend terms $term
    }
    lappend cells {*}[gate_cells $outer $terms out $suffix counter]
    return [list decompose $cells]
  }

  # Y = !((A1 & A2 | B) & C) and Y = !((A1 | A2) & B | C)
  set nested {A2O1A1I {AO21 NAND} O2A1O1I {OA21 NOR}}
  if {[dict exists $nested $family]} {
    lassign [dict get $nested $family] first last
    set first_master [smallest_legal $first $suffix {A1 A2 B Y}]
    if {$first_master ne ""} {
      set cells [list [list $first_master {A1 in:A1 A2 in:A2 B in:B Y net:0}]]
      lappend cells {*}[gate_cells $last {net:0 in:C} out $suffix counter]
      return [list decompose $cells]
    }
  }
  error "no replacement for [$master getName]"
}

# REPLACEMENT
set eco_name_count 0

# Banned instances are resized in place or taken out, and the cells of their plan are put where they stood,
# to be legalized with the other new cells. Returns one line a change.
proc free_name {block kind prefix} {
  while 1 {
    set name $prefix[incr ::eco_name_count]
    if {[$block find$kind $name] eq "NULL"} {
      return $name
    }
  }
}

proc replace_banned {block banned} {
  set lines {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $banned [$master getName]]} {
      continue
    }
    set name [$inst getName]
    lassign [replacement_plan $master] action detail
    if {$action eq "resize"} {
      $inst swapMaster $detail
      lappend lines [list resized $name [$master getName] [$detail getName]]
      continue
    }

    set nets [dict create]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "$name: pin [$mterm getName] is not connected"
      }
      if {[$mterm getIoType] eq "OUTPUT"} {
        dict set nets out $net
      } else {
        dict set nets in:[$mterm getName] $net
      }
      $iterm disconnect
    }
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    lappend lines [list removed $name [$master getName]]

    foreach cell $detail {
      lassign $cell new_master pin_keys
      set new_inst [odb::dbInst_create $block $new_master [free_name $block Inst eco_cell_]]
      $new_inst setOrient $orient
      $new_inst setLocation $x $y
      $new_inst setPlacementStatus PLACED
      foreach {pin key} $pin_keys {
        if {![dict exists $nets $key]} {
          dict set nets $key [odb::dbNet_create $block [free_name $block Net eco_net_]]
        }
        [$new_inst findITerm $pin] connect [dict get $nets $key]
      }
      lappend lines [list added [$new_inst getName] [$new_master getName] $name]
    }
  }
  return $lines
}

proc banned_count {block banned} {
  set count 0
  foreach inst [$block getInsts] {
    if {[dict exists $banned [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}
