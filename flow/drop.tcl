source [file join [file dirname [info script]] config.tcl]
set_thread_count $thread_count

set stage [setting STAGE place]
set drop_dir $build_dir/drop
file mkdir $drop_dir

# READ LAYOUT
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $typical_libs {
  read_liberty $lib
}
read_db $build_dir/$stage/$design.odb
foreach sdc $sdc_files {
  read_sdc $sdc
}
source $platform_dir/setRC.tcl

# The platform gives M8 and M9 no resistance, which the drop analysis refuses.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# BUMPS
exec python3 $project_dir/scripts/power_sources.py $build_dir/$stage/$design.def \
  --toml $drop_dir/power_sources.toml --vsrc $drop_dir --pitch $bump_pitch --pad $bump_pad \
  --volts $supply_volts >@ stdout

# LOGIC POWER ESTIMATE
# Without a workload the logic is timed at the typical corner with a toggle rate of 0.1 on every input,
# and a share is added for the clock tree that placement does not have yet.
if {$logic_power_mw eq ""} {
  estimate_parasitics -placement
  set_power_activity -input -activity $input_activity
  report_power > $drop_dir/power.rpt
  set report [open $drop_dir/power.rpt]
  set text [read $report]
  close $report
  if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> total_w] ||
      ![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> macro_w]} {
    error "no power totals in $drop_dir/power.rpt"
  }
  set logic_power_mw [expr {1000 * ($total_w - $macro_w) * (1 + $clock_tree_share)}]
}

# INSTANCE POWER
# Each SRAM draws its planned power. The logic estimate is shared out over the placed cells by area,
# which spreads it as densely as the placer packed the cells.
set block [ord::get_db_block]
set macro_total 0.0
set cell_area 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set power_mw [dict get $macro_power_mw [$master getName]]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power_mw * 1e-3}]
    set macro_total [expr {$macro_total + $power_mw}]
  } elseif {[$master getType] eq "CORE"} {
    set area [expr {[$master getWidth] * [$master getHeight]}]
    lappend cells $inst $area
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach {inst area} $cells {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$logic_power_mw * 1e-3 * $area / $cell_area}]
}
puts [format "Power: SRAMs %.1f mW, logic %.1f mW over %d cells, %.1f mW in all" \
  $macro_total $logic_power_mw [expr {[llength $cells] / 2}] [expr {$macro_total + $logic_power_mw}]]

# DROP
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
set failed 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $drop_dir/$net.vsrc -voltage_file $drop_dir/$net.voltage.csv \
    -enable_em -em_outfile $drop_dir/$net.current.csv
  set worst 0.0
  set pins 0
  set source [open $drop_dir/$net.voltage.csv]
  gets $source
  while {[gets $source line] >= 0} {
    set volts [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $supply_volts - $volts : $volts}]
    set worst [expr {max($worst, $drop)}]
    incr pins
  }
  close $source
  if {$pins == 0} {
    error "no pin voltages on $net in $drop_dir/$net.voltage.csv"
  }
  set percent [expr {100.0 * $worst / $supply_volts}]
  puts [format "Drop on %s: %.2f mV, %.2f%% of %.2f V (limit %.1f%%)" $net [expr {1000 * $worst}] $percent \
    $supply_volts $drop_limit_pct]
  if {$percent > $drop_limit_pct} {
    set failed 1
  }
}
if {$failed} {
  error "static drop over the limit"
}
