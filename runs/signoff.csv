name,figure,value
ddc_tile,bench_cycles,1300
ddc_tile,bench_output_samples_per_1000_cycles,500
ddc_tile,cell_area_um2,3763.4
ddc_tile,core_area_um2,6980.9
ddc_tile,die_area_um2,7164.61
ddc_tile,excepted_endpoints,0
ddc_tile,exceptions,1
ddc_tile,hold_slack_ns,0.00717
ddc_tile,period_ns,0.90422
ddc_tile,power_mw,22.6196
ddc_tile,setup_slack_ns,0.016735
ddc_tile,synth_cells,23597
ddc_tile,timed_endpoints,17192
ddc_tile,wire_length_um,82411.2
