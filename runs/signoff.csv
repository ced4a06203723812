name,figure,value
row_encoder,bench_long_strings_pct,93
row_encoder,bench_medium_strings_pct,96
row_encoder,bench_short_strings_pct,71
row_encoder,bench_string_rows_pct,93
row_encoder,bench_throughput_pct,98
row_encoder,cell_area_um2,23841.3
row_encoder,core_area_um2,63038.7
row_encoder,die_area_um2,64150.4
row_encoder,excepted_endpoints,770
row_encoder,exceptions,15
row_encoder,hold_slack_ns,0.009865
row_encoder,max_delays_ns,0.941
row_encoder,period_ns,0.941
row_encoder,power_mw,229.65
row_encoder,setup_slack_ns,0.017091
row_encoder,synth_cells,129191
row_encoder,timed_endpoints,121675
row_encoder,wire_length_um,1.59113e+06
row_encoder_eco,bench_long_strings_pct,93
row_encoder_eco,bench_medium_strings_pct,96
row_encoder_eco,bench_short_strings_pct,71
row_encoder_eco,bench_string_rows_pct,93
row_encoder_eco,bench_throughput_pct,98
row_encoder_eco,cell_area_um2,23841.5
row_encoder_eco,core_area_um2,63038.7
row_encoder_eco,die_area_um2,64150.4
row_encoder_eco,excepted_endpoints,770
row_encoder_eco,exceptions,15
row_encoder_eco,hold_slack_ns,0.011726
row_encoder_eco,max_delays_ns,0.941
row_encoder_eco,period_ns,0.941
row_encoder_eco,power_mw,230.964
row_encoder_eco,setup_slack_ns,0.022092
row_encoder_eco,synth_cells,129191
row_encoder_eco,timed_endpoints,121675
row_encoder_eco,wire_length_um,1.59114e+06
