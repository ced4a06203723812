source [file join [file dirname [info script]] config.tcl]
set_thread_count $thread_count

# One corner a session: with several loaded, the fast view would take the slow clock-to-output.
set corner [setting CORNER SS]
set views_dir $build_dir/views
set libs [string map [list _SS_ _${corner}_] $slow_libs]

# READ FINAL LAYOUT
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_db $build_dir/final/$design.odb

# CONSTRAINTS WITHOUT DRIVERS
# The timing model counts the driving cell of each input, the clock port's too, into every arc, so the
# views are timed from a copy of the functional constraints without set_driving_cell.
set sdc_dir $views_dir/sdc_$corner
file mkdir $sdc_dir
foreach name {func.sdc ports.sdc} {
  set source [open [file join [file dirname [dict get $mode_sdc func]] $name]]
  set lines [split [read $source] \n]
  close $source
  set target [open $sdc_dir/$name w]
  puts $target [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
  close $target
}
set scene view_$corner
set_mode func
define_scene $scene -mode func -liberty $libs
set ::clock_tree_built 1
read_spef $views_dir/${design}_$corner.spef
read_sdc $sdc_dir/func.sdc

# TIMING MODEL
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib

# CORNER CHECKS
# Input paths read a little fast here, because the inputs have no drivers.
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set worst_slew 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  with_output_to_variable text {report_slews -digits 2 $pin}
  foreach value [regexp -all -inline {\d+\.\d+} $text] {
    if {$value > $worst_slew} {
      set worst_slew $value
      set worst_pin [get_full_name $pin]
    }
  }
}
puts [format "Clock slew at %s: worst %.1f ps at %s (limit %d ps at TT)" $corner $worst_slew $worst_pin \
  $clock_slew_limit]
if {$corner eq "TT" && $worst_slew > $clock_slew_limit} {
  error "clock slew over the limit at TT"
}
source $flow_dir/reports.tcl
report_arrivals core_clk [list $scene]
