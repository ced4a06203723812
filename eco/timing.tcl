source [file join [file dirname [file dirname [file normalize [info script]]]] flow config.tcl]
set_thread_count $thread_count

set repair_scenes {func_slow shift_slow func_fast shift_fast}
set input_stage final
source $flow_dir/load.tcl
source $project_dir/eco/groups.tcl

# PARASITICS
# A given SPEF is read as it is; without one the layout is extracted with the platform's rules.
set spef [setting TIMING_SPEF ""]
set report_path [setting TIMING_REPORT $build_dir/eco/reports/timing.rpt]
if {$spef eq ""} {
  set spef [file rootname $report_path].spef
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $spef
}
read_spef $spef
read_modes

set label [setting TIMING_LABEL "$build_dir/final with $spef"]
report_groups $label $report_path
report_scenes $label
report_check_types -max_slew -max_capacitance -max_fanout -violators
