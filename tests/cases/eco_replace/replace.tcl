source [file join [file dirname [file normalize [info script]]] .. .. .. flow config.tcl]
set_thread_count $thread_count
source $project_dir/eco/replace.tcl
source $project_dir/eco/changes.tcl
set case_dir [file normalize [setting CASE_DIR $build_dir/eco/replace_case]]
set case_name [setting CASE_NAME repaired]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $case_dir/damaged.odb
set block [ord::get_db_block]

# REPLACEMENT AND LEGALIZATION
# The ECO stage's own steps, without timing or routing.
set eco_dont_use [read_words $platform_dir/dont_use.txt]
set banned [dict create]
foreach name [read_words $platform_dir/banned_cells.txt] {
  dict set banned $name 1
}
index_masters
set before [banned_count $block $banned]
remove_fillers
set start [snapshot_instances $block]
set replaced [replace_banned $block $banned]
set locked [lock_unchanged $block $start]
detailed_placement
unlock $locked
check_placement
set after [banned_count $block $banned]

set changes [compare_snapshots $start [snapshot_instances $block]]
set banned_names [dict create]
foreach line $replaced {
  dict set banned_names [lindex $line 1] 1
}
write_changes $case_dir/${case_name}_changes.tsv $changes $banned_names
set target [open $case_dir/${case_name}_replaced.txt w]
puts $target [join $replaced \n]
close $target
write_verilog $case_dir/$case_name.v
puts "banned instances: $before before, $after after; changes against the damaged copy: [count_changes $changes]"
if {$after > 0} {
  error "$after banned instances left"
}
