set top $env(DESIGN_TOP)
set out_dir $env(SYNTH_DIR)
set platform $env(PLATFORM_DIR)
file mkdir $out_dir
set started [clock milliseconds]

set_thread_count $env(SYNTH_THREADS)

# LIBRARIES
# Synthesis weighs each threshold twin by delay against leakage, so SLVT goes to critical paths and RVT to
# paths with room. The share of SLVT is checked at the end.
set lib_dir $platform/lib/NLDM
set cell_libs {}
foreach vt {LVT SLVT RVT} {
    lappend cell_libs \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Same bars as the layout's repair. Every flop must become an SDFH cell in the layout, so flops without a
# rising-edge scan twin are barred, and latches with them.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}
read_liberty -dont_use $dont_use {*}$cell_libs

# Macro views come last, because the first library sets the units.
set macros {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128}
read_liberty {*}[lmap macro $macros {string cat $lib_dir/ $macro .lib}]

# WIRES
set lef_dir $platform/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef {*}[lmap macro $macros {string cat $lef_dir/ $macro .lef}]
flow_source $platform/setRC.tcl

# DESIGN
set rtl_options {}
if {[info exists env(LANES)] && $env(LANES) ne ""} {
    lappend rtl_options -parameter LANES=$env(LANES)
}
read_rtl -top $top -ignore_assertions {*}$rtl_options {*}$env(RTL_FILES)

# REGISTERS
# Registers stay as written, also constant and equal ones, so that the rtl check can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# An ICG whose enable synthesis proves constant would be removed, so all instantiated gates stay.
set_dont_touch [get_cells -hierarchical *u_icg]

# SYNTHESIS
synthesize -stages $out_dir/stages
set elapsed [expr {([clock milliseconds] - $started) / 1000.0}]

# NETLIST
write_netlist $out_dir/$top.v

# REPORTS
report_results > $out_dir/results.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 50 -format end > $out_dir/endpoints.rpt
report_check_types > $out_dir/design_rules.rpt

# CELL COUNTS
set counts [dict create all 0 logic 0 buffer 0 tie 0 macro 0 flop 0 icg 0 L 0 SL 0 R 0]
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    dict incr counts all
    if {[get_property $cell is_macro]} {
        dict incr counts macro
        dict incr counts logic
        continue
    }
    if {[get_property $cell is_buffer]} {
        dict incr counts buffer
    } elseif {[string match TIE* $name]} {
        dict incr counts tie
    } else {
        dict incr counts logic
    }
    if {[string match DFF* $name]} {
        dict incr counts flop
    }
    if {[string match ICG* $name]} {
        dict incr counts icg
    }
    regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt
    dict incr counts $vt
}
# The estimate of the layout lists its latest paths first, each ending in its slack.
set estimate_slack 1e30
set estimate [open $out_dir/estimate.rpt]
foreach line [split [read $estimate] \n] {
    if {[regexp {^Path from .* slack (-?[0-9.]+)$} $line -> slack]} {
        set estimate_slack [expr {min($estimate_slack, $slack)}]
    }
}
close $estimate
if {$estimate_slack >= 1e29} {
    error "the estimate report lists no timed path"
}

set standard [expr {[dict get $counts all] - [dict get $counts macro]}]
set slvt_pct [expr {100.0 * [dict get $counts SL] / max($standard, 1)}]
set report [open $out_dir/cell_counts.rpt w]
puts $report [format "%-14s %s" top $top]
puts $report [format "%-14s %s" lanes [expr {[info exists env(LANES)] && $env(LANES) ne "" ? $env(LANES) : "default"}]]
puts $report [format "%-14s %d" cells [dict get $counts all]]
puts $report [format "%-14s %d" logic_cells [dict get $counts logic]]
puts $report [format "%-14s %d" buffers [dict get $counts buffer]]
puts $report [format "%-14s %d" ties [dict get $counts tie]]
puts $report [format "%-14s %d" macros [dict get $counts macro]]
puts $report [format "%-14s %d" flops [dict get $counts flop]]
puts $report [format "%-14s %d" clock_gates [dict get $counts icg]]
puts $report [format "%-14s %d" lvt [dict get $counts L]]
puts $report [format "%-14s %d" slvt [dict get $counts SL]]
puts $report [format "%-14s %d" rvt [dict get $counts R]]
puts $report [format "%-14s %.1f" slvt_pct $slvt_pct]
puts $report [format "%-14s %.1f" estimate_ps $estimate_slack]
puts $report [format "%-14s %.1f" ideal_wns_ps [worst_slack -max]]
puts $report [format "%-14s %.0f" seconds $elapsed]
close $report

# WORST PATH BY UNIT
set worst [dict create]
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    set slack [get_property $pin slack_max]
    if {$slack >= 1e29} {
        continue
    }
    set unit ports
    if {![get_property $pin is_port]} {
        set cell [get_full_name [$pin instance]]
        set unit [expr {[string first . $cell] > 0 ? [lindex [split $cell .] 0] : "top"}]
    }
    if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
        dict set worst $unit [list $slack $pin]
    }
}
set units [lsort -real -index 1 [lmap {unit entry} $worst {list $unit [lindex $entry 0] [lindex $entry 1]}]]
set summary [open $out_dir/unit_slack.rpt w]
foreach entry $units {
    lassign $entry unit slack pin
    puts $summary [format "%-24s %9.1f  %s" $unit $slack [get_full_name $pin]]
}
close $summary
file delete $out_dir/unit_paths.rpt
foreach entry $units {
    lassign $entry unit slack pin
    report_checks -to $pin >> $out_dir/unit_paths.rpt
}

# SLVT SHARE
set slvt_limit 32.0
if {[info exists env(SLVT_LIMIT_PCT)]} {
    set slvt_limit $env(SLVT_LIMIT_PCT)
}
if {$slvt_pct > $slvt_limit} {
    puts stderr [format "SLVT cells are %.1f%% of the standard cells, over the limit of %.1f%%" $slvt_pct $slvt_limit]
    exit 1
}
