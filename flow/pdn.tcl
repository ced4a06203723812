# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 JOINS
# M6 and M8 both run horizontally, and the reserved M7 tracks leave no room for a wide strap between
# them. Each net gets a minimum-width M7 wire on the first track of index 2 modulo 3, the other net two
# tracks on, and the pitch is a multiple of three tracks, so no wire meets a reserved track. The grid
# generator places the centre of a strap at its offset.
set m7_layer [[ord::get_db_tech] findLayer M7]
set m7_grid [[ord::get_db_block] findTrackGrid $m7_layer]
set m7_step [expr {[lindex [$m7_grid getGridX] 1] - [lindex [$m7_grid getGridX] 0]}]
set m7_first [lindex [$m7_grid getGridX] 0]
set m7_width [$m7_layer getWidth]
set track [expr {int(ceil(($core_x0 * $dbu - $m7_first + $m7_width) / double($m7_step)))}]
while {$track % $reserved_track_step != $reserved_track_step - 1} {
  incr track
}
set m7_offset [expr {($m7_first + $track * $m7_step) / double($dbu) - $core_x0}]
set m7_spacing [expr {(2 * $m7_step - $m7_width) / double($dbu)}]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset $strap_offset \
  -spacing [expr {$m6_pitch / 2 - $m6_width}]
add_pdn_stripe -grid core -layer M7 -width [expr {$m7_width / double($dbu)}] -pitch $m7_pitch \
  -offset $m7_offset -spacing $m7_spacing
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m6_pitch \
  -offset $strap_offset -spacing [expr {$m6_pitch / 2 - $m8_width}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $strap_offset \
  -spacing [expr {$m9_pitch / 2 - $m9_width}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $v7_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# SRAM GRID
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_cells -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_macro_pitch -offset 0.4
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
