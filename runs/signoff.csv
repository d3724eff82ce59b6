name,figure,value
ctx_top,bench_line_blocks_per_cycle,2
ctx_top,bench_short_frame_blocks_per_cycle,2
ctx_top,bench_timestamp_deviation_max_ns,0.425
ctx_top,bench_timestamp_deviation_min_ns,-0.569
ctx_top,cell_area_um2,15928.4
ctx_top,core_area_um2,34768.1
ctx_top,die_area_um2,36578.3
ctx_top,excepted_endpoints,1172
ctx_top,exceptions,18
ctx_top,hold_slack_ns,0.014103
ctx_top,max_delays_ns,0.8
ctx_top,period_ns,1
ctx_top,power_mw,80.7964
ctx_top,setup_slack_ns,0.10153
ctx_top,synth_cells,82943
ctx_top,timed_endpoints,94006
ctx_top,wire_length_um,851546
ctx_top_1100,bench_line_blocks_per_cycle,2
ctx_top_1100,bench_short_frame_blocks_per_cycle,2
ctx_top_1100,bench_timestamp_deviation_max_ns,0.378
ctx_top_1100,bench_timestamp_deviation_min_ns,-0.495
ctx_top_1100,cell_area_um2,16119.8
ctx_top_1100,core_area_um2,34768.1
ctx_top_1100,die_area_um2,36578.3
ctx_top_1100,excepted_endpoints,1172
ctx_top_1100,exceptions,18
ctx_top_1100,hold_slack_ns,0.014342
ctx_top_1100,max_delays_ns,0.8
ctx_top_1100,period_ns,0.909
ctx_top_1100,power_mw,87.3614
ctx_top_1100,setup_slack_ns,0.053573
ctx_top_1100,synth_cells,83487
ctx_top_1100,timed_endpoints,94006
ctx_top_1100,wire_length_um,853290
ctx_top_eco,bench_line_blocks_per_cycle,2
ctx_top_eco,bench_timestamp_deviation_max_ns,0.425
ctx_top_eco,bench_timestamp_deviation_min_ns,-0.569
ctx_top_eco,cell_area_um2,15901.9
ctx_top_eco,core_area_um2,34768.1
ctx_top_eco,die_area_um2,36578.3
ctx_top_eco,excepted_endpoints,1172
ctx_top_eco,exceptions,18
ctx_top_eco,hold_slack_ns,0.015353
ctx_top_eco,max_delays_ns,0.8
ctx_top_eco,period_ns,1
ctx_top_eco,power_mw,78.9295
ctx_top_eco,setup_slack_ns,0.049967
ctx_top_eco,synth_cells,83180
ctx_top_eco,timed_endpoints,93876
ctx_top_eco,wire_length_um,862953
