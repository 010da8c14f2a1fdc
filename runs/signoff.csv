name,figure,value
eyre_ddce,bench_field_latency_cycles,613
eyre_ddce,bench_lanes,6
eyre_ddce,bench_pass_cycles,598
eyre_ddce,bench_read_latency_cycles,4
eyre_ddce,cell_area_um2,11031.5
eyre_ddce,core_area_um2,60382.2
eyre_ddce,die_area_um2,60382.2
eyre_ddce,excepted_endpoints,372
eyre_ddce,exceptions,14
eyre_ddce,hold_slack_ns,0.009761
eyre_ddce,lane_cycles_per_pass,3588
eyre_ddce,max_delays_ns,0.909
eyre_ddce,period_ns,0.909
eyre_ddce,power_mw,61.4378
eyre_ddce,setup_slack_ns,0.080418
eyre_ddce,synth_cells,55687
eyre_ddce,timed_endpoints,67064
eyre_ddce,wire_length_um,562755
eyre_ddce-eco,bench_field_latency_cycles,613
eyre_ddce-eco,bench_lanes,6
eyre_ddce-eco,bench_pass_cycles,598
eyre_ddce-eco,bench_read_latency_cycles,4
eyre_ddce-eco,cell_area_um2,11278.2
eyre_ddce-eco,core_area_um2,60382.2
eyre_ddce-eco,die_area_um2,60382.2
eyre_ddce-eco,excepted_endpoints,372
eyre_ddce-eco,exceptions,14
eyre_ddce-eco,hold_slack_ns,0.008831
eyre_ddce-eco,lane_cycles_per_pass,3588
eyre_ddce-eco,max_delays_ns,0.909
eyre_ddce-eco,period_ns,0.909
eyre_ddce-eco,power_mw,88.7559
eyre_ddce-eco,setup_slack_ns,0.07564
eyre_ddce-eco,synth_cells,55764
eyre_ddce-eco,timed_endpoints,67028
eyre_ddce-eco,wire_length_um,575561
eyre_ddce_1250,bench_field_latency_cycles,613
eyre_ddce_1250,bench_lanes,6
eyre_ddce_1250,bench_pass_cycles,598
eyre_ddce_1250,bench_read_latency_cycles,4
eyre_ddce_1250,cell_area_um2,11050.6
eyre_ddce_1250,core_area_um2,60382.2
eyre_ddce_1250,die_area_um2,60382.2
eyre_ddce_1250,excepted_endpoints,372
eyre_ddce_1250,exceptions,14
eyre_ddce_1250,hold_slack_ns,0.007561
eyre_ddce_1250,lane_cycles_per_pass,3588
eyre_ddce_1250,max_delays_ns,0.8
eyre_ddce_1250,period_ns,0.8
eyre_ddce_1250,power_mw,69.6104
eyre_ddce_1250,setup_slack_ns,0.049789
eyre_ddce_1250,synth_cells,56336
eyre_ddce_1250,timed_endpoints,67064
eyre_ddce_1250,wire_length_um,560185
eyre_ddce_1250_eco,bench_field_latency_cycles,613
eyre_ddce_1250_eco,bench_lanes,6
eyre_ddce_1250_eco,bench_pass_cycles,598
eyre_ddce_1250_eco,bench_read_latency_cycles,4
eyre_ddce_1250_eco,cell_area_um2,11138.3
eyre_ddce_1250_eco,core_area_um2,60382.2
eyre_ddce_1250_eco,die_area_um2,60382.2
eyre_ddce_1250_eco,excepted_endpoints,372
eyre_ddce_1250_eco,exceptions,14
eyre_ddce_1250_eco,hold_slack_ns,0.009467
eyre_ddce_1250_eco,lane_cycles_per_pass,3588
eyre_ddce_1250_eco,max_delays_ns,0.8
eyre_ddce_1250_eco,period_ns,0.8
eyre_ddce_1250_eco,power_mw,69.6156
eyre_ddce_1250_eco,setup_slack_ns,0.032782
eyre_ddce_1250_eco,synth_cells,56416
eyre_ddce_1250_eco,timed_endpoints,67064
eyre_ddce_1250_eco,wire_length_um,564362
eyre_ddce_compact,bench_field_latency_cycles,613
eyre_ddce_compact,bench_lanes,6
eyre_ddce_compact,bench_pass_cycles,598
eyre_ddce_compact,bench_read_latency_cycles,4
eyre_ddce_compact,cell_area_um2,11015.3
eyre_ddce_compact,core_area_um2,52359.2
eyre_ddce_compact,die_area_um2,52359.2
eyre_ddce_compact,excepted_endpoints,372
eyre_ddce_compact,exceptions,14
eyre_ddce_compact,hold_slack_ns,0.010369
eyre_ddce_compact,lane_cycles_per_pass,3588
eyre_ddce_compact,max_delays_ns,0.909
eyre_ddce_compact,period_ns,0.909
eyre_ddce_compact,power_mw,61.4489
eyre_ddce_compact,setup_slack_ns,0.063498
eyre_ddce_compact,synth_cells,55687
eyre_ddce_compact,timed_endpoints,67064
eyre_ddce_compact,wire_length_um,544878
eyre_ddce_eco,bench_field_latency_cycles,613
eyre_ddce_eco,bench_lanes,6
eyre_ddce_eco,bench_pass_cycles,598
eyre_ddce_eco,bench_read_latency_cycles,4
eyre_ddce_eco,cell_area_um2,11059
eyre_ddce_eco,core_area_um2,60382.2
eyre_ddce_eco,die_area_um2,60382.2
eyre_ddce_eco,excepted_endpoints,372
eyre_ddce_eco,exceptions,14
eyre_ddce_eco,hold_slack_ns,0.010268
eyre_ddce_eco,lane_cycles_per_pass,3588
eyre_ddce_eco,max_delays_ns,0.909
eyre_ddce_eco,period_ns,0.909
eyre_ddce_eco,power_mw,61.1511
eyre_ddce_eco,setup_slack_ns,0.066129
eyre_ddce_eco,synth_cells,55807
eyre_ddce_eco,timed_endpoints,67064
eyre_ddce_eco,wire_length_um,559359
