# ARROW INGRESS
set arrow_inputs [get_ports {arrow_tvalid arrow_tdata[*] arrow_tkeep[*] arrow_tlast}]
set arrow_outputs [get_ports arrow_tready]

# ROW EGRESS
set row_inputs [get_ports row_tready]
set row_outputs [get_ports {row_tvalid row_tdata[*] row_tkeep[*] row_tlast}]

# AHB SLAVE
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]

# RESETS AND TEST
set bus_reset [get_ports hresetn]
set core_reset [get_ports core_rst_n]
set test_controls [get_ports {test_mode scan_en}]

# SCAN CHAINS
# Chain 15 holds the hclk flops and chains 0 to 14 the core_clk flops, so each chain port is timed on its own clock.
set core_scan_in_names {}
set core_scan_out_names {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in_names "scan_in\[$chain\]"
    lappend core_scan_out_names "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports $core_scan_in_names]
set core_scan_outputs [get_ports $core_scan_out_names]
set bus_scan_inputs [get_ports {scan_in[15]}]
set bus_scan_outputs [get_ports {scan_out[15]}]

# DRIVERS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# LOADS
set_load 4 $arrow_outputs
set_load 10 $row_outputs
set_load 5 $ahb_outputs
set_load 5 $core_scan_outputs
set_load 5 $bus_scan_outputs
