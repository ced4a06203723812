# READ STAGE
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
foreach lib $fast_libs {
  if {$lib ni $slow_libs} {
    read_liberty $lib
  }
}
read_db $build_dir/$input_stage/$design.odb
set block [ord::get_db_block]

# MODES AND SCENES
# Port budgets follow the tree once it is built, and they are placed by the arrivals of each scene, so
# the scenes come first and every stage reads the constraints again once its parasitics are in.
set ::clock_tree_built [expr {$input_stage ne "place"}]
dict for {mode sdc} $mode_sdc {
  set_mode $mode
}
foreach scene $repair_scenes {
  lassign [split $scene _] mode corner
  define_scene $scene -mode $mode -liberty [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
}
proc read_modes {} {
  dict for {mode sdc} $::mode_sdc {
    set_mode $mode
    read_sdc $sdc
  }
}
read_modes

# WIRES
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
# The tool settings' hook frees hold_cells for hold repair alone.
set hold_cells_hook [setting HOLD_CELLS_HOOK ""]
if {$hold_cells_hook ne ""} {
  source $hold_cells_hook
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# STAGE REPORTS
source $flow_dir/reports.tcl

# EFFORT
# The tool settings' hook sets the layout tool's effort for the stage (layout_effort in config.tcl).
set effort_hook [setting EFFORT_HOOK ""]
if {$effort_hook ne ""} {
  source $effort_hook
}
