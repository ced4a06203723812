source [file join [file dirname [info script]] config.tcl]

set stage [setting STAGE place]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build_dir/$stage/$design.def

# save_image takes one display option, so the map is filled here and handed over whole
set options [gui::DisplayControlMap]
$options set Nets/Power [setting SHOW_POWER false]
$options set Nets/Ground [setting SHOW_POWER false]
$options set Blockages/Routing false
$options set Blockages/Placement false
gui::save_image $build_dir/$stage/$design.png 0 0 0 0 1200 0 $options
