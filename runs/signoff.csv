name,figure,value
row_encoder,bench_throughput_pct,95
row_encoder,cell_area_um2,16938.2
row_encoder,core_area_um2,50172.6
row_encoder,die_area_um2,51164.8
row_encoder,excepted_endpoints,770
row_encoder,exceptions,15
row_encoder,hold_slack_ns,0.00172
row_encoder,max_delays_ns,0.941
row_encoder,period_ns,0.941
row_encoder,power_mw,207.265
row_encoder,setup_slack_ns,0.03876
row_encoder,synth_cells,87994
row_encoder,timed_endpoints,91069
row_encoder,wire_length_um,1.02344e+06
