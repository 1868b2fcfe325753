name,figure,value
corr_part,bench_block_cycles,533.33
corr_part,bench_dropped_blocks,0
corr_part,bench_pass_cycles,512
corr_part,cell_area_um2,301334
corr_part,core_area_um2,1.22998e+06
corr_part,die_area_um2,1.24905e+06
corr_part,excepted_endpoints,0
corr_part,exceptions,4
corr_part,hold_slack_ns,0.054382
corr_part,period_ns,8.68
corr_part,power_mw,8.15755
corr_part,setup_slack_ns,1.21146
corr_part,synth_cells,12270
corr_part,timed_endpoints,12612
corr_part,wire_length_um,748708
corr_top,bench_block_cycles,533.33
corr_top,bench_dropped_blocks,0
corr_top,bench_pass_cycles,512
corr_top,cell_area_um2,379736
corr_top,core_area_um2,6.06727e+06
corr_top,die_area_um2,6.18173e+06
corr_top,excepted_endpoints,214
corr_top,exceptions,12
corr_top,hold_slack_ns,0.081812
corr_top,max_delays_ns,48.68
corr_top,period_ns,8.68
corr_top,power_mw,39.6679
corr_top,setup_slack_ns,0.548598
corr_top,synth_cells,18055
corr_top,timed_endpoints,11396
corr_top,wire_length_um,2.4391e+06
