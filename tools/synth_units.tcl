set top $env(DESIGN_TOP)
set out_dir $env(SYNTH_DIR)
set platform $env(PLATFORM_DIR)
file mkdir $out_dir

set_thread_count $env(SYNTH_THREADS)

# LIBRARIES
# The libraries, cell bans, wires, registers and constraints are those of synth.tcl, so that the only
# change from the flat run is the kept unit borders.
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
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}
read_liberty -dont_use $dont_use {*}$cell_libs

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

# HIERARCHY
# UNIT_HIERARCHY picks the border: "across" keeps every module but optimises over the borders and then
# sorts the cells into modules, the nearest to the flat run; "in_place" builds each unit inside fixed ports.
set hierarchy across
if {[info exists env(UNIT_HIERARCHY)] && $env(UNIT_HIERARCHY) ne ""} {
    set hierarchy $env(UNIT_HIERARCHY)
}
switch $hierarchy {
    across {
        set_keep_hierarchy -all -across
    }
    in_place {
        set_keep_hierarchy -in_place {ingest staging fetch length dispatch format_lane packer packet ahb_regs
            config_sync status_sync reset_sync}
    }
    default {
        error "UNIT_HIERARCHY must be across or in_place, not $hierarchy"
    }
}

# DESIGN
set rtl_options {}
if {[info exists env(LANES)] && $env(LANES) ne ""} {
    lappend rtl_options -parameter LANES=$env(LANES)
}
read_rtl -top $top -ignore_assertions {*}$rtl_options {*}$env(RTL_FILES)

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)
set_dont_touch [get_cells -hierarchical *u_icg]

# SYNTHESIS
synthesize

# NETLIST
# Every cell name begins with the path of its unit, which the unit table reads.
write_netlist -flat -paths $out_dir/$top.units.v
write_netlist $out_dir/$top.hier.v

# REPORTS
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_cell_usage -flat > $out_dir/cell_usage_flat.rpt
