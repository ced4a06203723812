# CLOCKS
create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so their arcs take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram_256x128}]
# Same typical-only views, late side.
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram_256x128}]

# MODE
# Functional operation holds test_mode low, which keeps the reset synchronizer in the path and the clock gates under their enables.
set_case_analysis 0 [get_ports test_mode]
if {[info exists ::scan_enable_free] && $::scan_enable_free} {
    # The flow leaves scan_en open so that shift paths get hold repair. It only changes at the 10 ns shift clock, so it gets ten core periods.
    set_multicycle_path -setup 10 -from [get_ports scan_en]
    # Hold of scan_en stays at its launch edge.
    set_multicycle_path -hold 9 -from [get_ports scan_en]
} else {
    # Functional operation holds scan_en low.
    set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] ports.sdc]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set bus_outside [at_mean_arrival hclk]

# ARROW INGRESS
set_input_delay {*}$core_outside -max 380 $arrow_inputs
set_input_delay {*}$core_outside -min 0 $arrow_inputs
set_output_delay {*}$core_outside -max 380 $arrow_outputs
set_output_delay {*}$core_outside -min 0 $arrow_outputs

# ROW EGRESS
set_input_delay {*}$core_outside -max 500 $row_inputs
set_input_delay {*}$core_outside -min 0 $row_inputs
set_output_delay {*}$core_outside -max 500 $row_outputs
set_output_delay {*}$core_outside -min 0 $row_outputs

# AHB SLAVE
set_input_delay {*}$bus_outside -max 1250 $ahb_inputs
set_input_delay {*}$bus_outside -min 0 $ahb_inputs
set_output_delay {*}$bus_outside -max 1250 $ahb_outputs
set_output_delay {*}$bus_outside -min 0 $ahb_outputs

# BUS RESET
set_input_delay {*}$bus_outside -max 470 $bus_reset
set_input_delay {*}$bus_outside -min 0 $bus_reset

# TEST AND SCAN
set_input_delay {*}$core_outside -max 470 [concat $test_controls $core_scan_inputs]
set_input_delay {*}$core_outside -min 0 [concat $test_controls $core_scan_inputs]
set_output_delay {*}$core_outside -max 470 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$bus_outside -max 470 $bus_scan_inputs
set_input_delay {*}$bus_outside -min 0 $bus_scan_inputs
set_output_delay {*}$bus_outside -max 470 $bus_scan_outputs
set_output_delay {*}$bus_outside -min 0 $bus_scan_outputs

# CORE RESET
# core_rst_n is asserted asynchronously and released through its synchronizer, so it gets a one-period bound in place of a port budget.
set_max_delay -ignore_clock_latency 941 -from $core_reset
# The synchronizer takes care of release timing, so the asynchronous reset has no hold check.
set_false_path -hold -from $core_reset

# CROSSINGS
# Only synchronizer inputs and handshake data held by a level handshake cross to core_clk. A one-period bound keeps the data skew below the two-stage synchronizer delay.
set_max_delay -ignore_clock_latency 941 -from [get_clocks hclk] -to [get_clocks core_clk]
# The clocks are asynchronous, so a hold check across them means nothing.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# Status and acknowledge cross back to hclk the same way.
set_max_delay -ignore_clock_latency 941 -from [get_clocks core_clk] -to [get_clocks hclk]
# Asynchronous clocks, no hold check.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
