name,figure,value
ddc_tile,bench_cycles,1300
ddc_tile,bench_output_samples_per_1000_cycles,500
ddc_tile,cell_area_um2,3291.22
ddc_tile,core_area_um2,6160.05
ddc_tile,die_area_um2,6332.68
ddc_tile,excepted_endpoints,0
ddc_tile,exceptions,1
ddc_tile,hold_slack_ns,0.006249
ddc_tile,period_ns,0.90422
ddc_tile,power_mw,16.5727
ddc_tile,setup_slack_ns,0.011925
ddc_tile,synth_cells,21487
ddc_tile,timed_endpoints,13128
ddc_tile,wire_length_um,76471.6
ddc_top,bench_adc_latency_cycles,19
ddc_top,bench_cycles,2560
ddc_top,bench_hop_mismatched_words,0
ddc_top,bench_output_samples_per_1000_cycles,500
ddc_top,bench_run_latency_cycles,4
ddc_top,bench_sync_latency_cycles,4
ddc_top,cell_area_um2,2727.44
ddc_top,core_area_um2,132453
ddc_top,die_area_um2,134277
ddc_top,excepted_endpoints,0
ddc_top,exceptions,1
ddc_top,hold_slack_ns,0.006445
ddc_top,period_ns,0.90422
ddc_top,power_mw,283.712
ddc_top,setup_slack_ns,0.038186
ddc_top,synth_cells,12185
ddc_top,timed_endpoints,19640
ddc_top,wire_length_um,380490
ddc_top-eco,bench_adc_latency_cycles,19
ddc_top-eco,bench_cycles,2560
ddc_top-eco,bench_hop_mismatched_words,0
ddc_top-eco,bench_output_samples_per_1000_cycles,500
ddc_top-eco,bench_run_latency_cycles,4
ddc_top-eco,bench_sync_latency_cycles,4
ddc_top-eco,cell_area_um2,3213.87
ddc_top-eco,core_area_um2,132362
ddc_top-eco,die_area_um2,134185
ddc_top-eco,excepted_endpoints,0
ddc_top-eco,exceptions,1
ddc_top-eco,hold_slack_ns,0.004707
ddc_top-eco,period_ns,0.90422
ddc_top-eco,power_mw,293.676
ddc_top-eco,setup_slack_ns,0.01597
ddc_top-eco,synth_cells,12117
ddc_top-eco,timed_endpoints,19576
ddc_top-eco,wire_length_um,431489
