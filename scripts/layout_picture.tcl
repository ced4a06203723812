# A failed command would leave the window open and the session waiting, so every failure ends it.
if {[catch {
  source [file join [file dirname [file dirname [file normalize [info script]]]] flow/config.tcl]

  set picture [setting PICTURE $build_dir/picture/${design}_large.png]
  set height [setting PICTURE_HEIGHT 1200]
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $build_dir/final/$design.def
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]

  # DENSITY MAP
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Misc/Labels" visible true
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement GridX 3
  gui::set_heatmap Placement GridY 3
  gui::set_heatmap Placement ShowLegend 1
  gui::set_heatmap Placement DisplayMax 99
  gui::set_heatmap Placement ShowMax 0
  gui::set_heatmap Placement rebuild

  # MACROS
  # Labels take the unit's own name, without the hierarchy that every macro shares, and are moved in from
  # the east edge by their width (about 2 um a character at this size).
  set east [expr {[[$block getDieArea] xMax] / double($dbu)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [string map {"\\" ""} [$inst getName]]
    regsub {^u_packet\.g_buffer\[(\d+)\]\.g_half\[(\d+)\]\.u_ram\.u_macro$} $name {buffer \1.\2} name
    regsub {^u_staging\.u_(\w+)\.u_macro$} $name {\1} name
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set x [expr {min($x, $east - 1.0 - [string length $name])}]
    gui::highlight_inst [$inst getName] 1
    add_label -position [list $x $y] -anchor center -color white -size 12 $name
  }

  set die [$block getDieArea]
  set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  set width [expr {round($height * [$die xMax] / double([$die yMax]))}]
  file mkdir [file dirname $picture]
  save_image -area $area -width $width $picture
} message]} {
  puts "picture failed: $message"
  exit 1
}
exit
