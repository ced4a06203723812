# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name hclk -period 10000 [get_ports hclk]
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
# Shift holds test_mode high, which opens every clock gate and bypasses the reset synchronizer.
set_case_analysis 1 [get_ports test_mode]
# Shift holds scan_en high, so every scan flop loads from its chain.
set_case_analysis 1 [get_ports scan_en]
# Shift holds the bus reset released. Left free, hresetn would carry the 3 ns shift budget into the
# 941 ps bound of its synchronizers into core_clk, which no layout can meet.
set_case_analysis 1 [get_ports hresetn]

source [file join [file dirname [info script]] ports.sdc]

# The shift budget loads every port with 5 fF, the arrow outputs included.
set_load 5 $arrow_outputs

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set bus_outside [at_mean_arrival hclk]

# CORE_CLK PORTS
set core_inputs [concat $arrow_inputs $row_inputs $core_reset $test_controls $core_scan_inputs]
set core_outputs [concat $arrow_outputs $row_outputs $core_scan_outputs]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# HCLK PORTS
set bus_inputs [concat $ahb_inputs $bus_reset $bus_scan_inputs]
set bus_outputs [concat $ahb_outputs $bus_scan_outputs]
set_input_delay {*}$bus_outside -max 3000 $bus_inputs
set_input_delay {*}$bus_outside -min 0 $bus_inputs
set_output_delay {*}$bus_outside -max 3000 $bus_outputs
set_output_delay {*}$bus_outside -min 0 $bus_outputs

# CROSSINGS
# Chains never mix the clocks, so only functional crossings remain here. They keep the functional one-period bound.
set_max_delay -ignore_clock_latency 941 -from [get_clocks hclk] -to [get_clocks core_clk]
# The clocks are asynchronous, so a hold check across them means nothing.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# Status and acknowledge crossings, same bound.
set_max_delay -ignore_clock_latency 941 -from [get_clocks core_clk] -to [get_clocks hclk]
# Asynchronous clocks, no hold check.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
