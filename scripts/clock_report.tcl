set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/config.tcl
set_thread_count $thread_count

set corner [setting CORNER SS]
set layout [setting CLOCK_DB $build_dir/final/$design.odb]
set parasitics [setting CLOCK_SPEF $build_dir/views/${design}_$corner.spef]
set report_dir [setting CLOCK_REPORT_DIR $build_dir/clock_report]
set skew_limits [setting CLOCK_SKEW_LIMITS ""]  ;# clock and ps, pairwise
file mkdir $report_dir

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

if {$corner ni {SS TT FF}} {
  fail "corner $corner is none of SS, TT and FF"
}
if {[llength $skew_limits] == 0 || [llength $skew_limits] % 2} {
  fail "no skew limits given as pairs of clock and ps: '$skew_limits'"
}
foreach file [list $layout $parasitics {*}$sdc_files] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}

# READ LAYOUT
set libs [string map [list _SS_ _${corner}_] $slow_libs]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_db $layout
set block [ord::get_db_block]

set scene clock_$corner
set_mode func
define_scene $scene -mode func -liberty $libs
set ::clock_tree_built 1
read_spef $parasitics
foreach sdc $sdc_files {
  read_sdc $sdc
}

# CLOCK PINS
# Arrivals are taken midway between early and late, which takes the derates out, as in the port budgets.
# A register or SRAM clock pin that no clock reaches is a fault of the tree.
set arrivals [dict create]
set register_times [dict create]
set leaves [dict create]
set unclocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind srams
    set names $sram_clock_pins
  } elseif {[string match ICG* [$master getName]]} {
    set kind gates
    set names CLK
  } elseif {[$master isSequential]} {
    set kind registers
    set names CLK
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[[$iterm getMTerm] getName] ni $names} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      lappend unclocked $name
      continue
    }
    set pin [get_pins $name]
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
      lappend unclocked $name
      continue
    }
    set time [expr {($early + $late) / 2.0}]
    dict lappend arrivals [list $clock $kind] $time
    if {$kind eq "registers"} {
      dict set register_times [get_full_name [get_cells -of_objects $pin]] [list $clock $time]
      dict lappend leaves [list $clock [[$iterm getNet] getName]] $time
    }
  }
}

# REGISTER PAIRS
# The worst setup path into each endpoint gives one launch and capture pair with a path between them.
set pair_skews [dict create]
foreach path [find_timing_paths -path_delay max -scenes $scene -group_path_count 1000000 -endpoint_path_count 1] {
  set launch [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
  set capture_pin [get_property $path endpoint_clock_pin]
  if {$capture_pin eq "" || ![dict exists $register_times $launch]} {
    continue
  }
  set capture [get_full_name [get_cells -of_objects $capture_pin]]
  if {![dict exists $register_times $capture]} {
    continue
  }
  lassign [dict get $register_times $launch] clock launch_time
  lassign [dict get $register_times $capture] capture_clock capture_time
  if {$clock eq $capture_clock} {
    dict lappend pair_skews $clock [expr {$launch_time - $capture_time}]
  }
}

# TABLE
proc summary {values} {
  set count [llength $values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  return [list $count $low $mean $high [expr {$high - $low}]]
}

proc skew_text {text} {
  if {[regexp {(-?[0-9.]+) (setup|hold) skew} $text -> value]} {
    return $value
  }
  return ""
}

set table [open $report_dir/clock_$corner.csv w]
puts $table "corner,clock,pins,count,min_ps,mean_ps,max_ps,spread_ps,limit_ps"
set lines {}
set failures 0
foreach {clock limit} $skew_limits {
  if {![dict exists $arrivals [list $clock registers]]} {
    puts "FAIL $clock: no register clock pin reached at $corner"
    incr failures
    continue
  }
  foreach kind {registers srams gates} {
    if {![dict exists $arrivals [list $clock $kind]]} {
      continue
    }
    lassign [summary [dict get $arrivals [list $clock $kind]]] count low mean high spread
    set bound [expr {$kind eq "registers" ? $limit : ""}]
    puts $table [format "%s,%s,%s,%d,%.1f,%.1f,%.1f,%.1f,%s" $corner $clock $kind $count $low $mean $high $spread $bound]
    lappend lines [format "%-9s %-10s %6d %8.1f %8.1f %8.1f %8.1f" $clock $kind $count $low $mean $high $spread]
  }

  # Registers of one leaf net, worst leaf
  set worst 0.0
  set worst_leaf ""
  dict for {key times} $leaves {
    lassign $key leaf_clock net
    if {$leaf_clock ne $clock} {
      continue
    }
    lassign [summary $times] count low mean high spread
    if {$spread >= $worst} {
      set worst $spread
      set worst_leaf $net
    }
  }
  set leaf_count [llength [dict get $leaves [list $clock $worst_leaf]]]
  puts $table [format "%s,%s,one leaf (%s),%d,,,,%.1f," $corner $clock $worst_leaf $leaf_count $worst]
  lappend lines [format "%-9s %-10s %6d %8s %8s %8s %8.1f  worst leaf %s" $clock leaf $leaf_count "" "" "" \
    $worst $worst_leaf]

  if {[dict exists $pair_skews $clock]} {
    lassign [summary [dict get $pair_skews $clock]] count low mean high spread
    set largest [expr {max($high, -$low)}]
    puts $table [format "%s,%s,register pairs,%d,%.1f,%.1f,%.1f,%.1f," $corner $clock $count $low $mean $high $largest]
    lappend lines [format "%-9s %-10s %6d %8.1f %8.1f %8.1f %8.1f  launch minus capture, worst path to each endpoint" \
      $clock pairs $count $low $mean $high $largest]
  }

  # Timed pairs, clock gates included
  foreach check {setup hold} {
    with_output_to_variable text {report_clock_skew -$check -clock $clock -scenes $scene -digits 1}
    set value [skew_text $text]
    if {$value eq ""} {
      puts "FAIL $clock: no $check skew in report_clock_skew"
      puts $text
      incr failures
      continue
    }
    puts $table "$corner,$clock,timed pairs ($check),,,,,$value,"
    lappend lines [format "%-9s %-10s %6s %8s %8s %8s %8.1f  %s skew of report_clock_skew, clock gates included" \
      $clock checks "" "" "" "" $value $check]
  }

  lassign [summary [dict get $arrivals [list $clock registers]]] count low mean high spread
  set verdict [expr {$spread <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  lappend lines [format "%s %s skew at %s: %.1f ps over %d registers, limit %s ps" $verdict $clock $corner \
    $spread $count $limit]
}
close $table

puts [format "%-9s %-10s %6s %8s %8s %8s %8s" clock pins count min mean max spread]
puts [join $lines \n]
if {[llength $unclocked]} {
  puts "FAIL [llength $unclocked] register, SRAM or clock gate pins without a rising clock at $corner, first [lindex $unclocked 0]"
  incr failures
}
puts "clock report: $report_dir/clock_$corner.csv"
if {$failures} {
  exit 1
}
