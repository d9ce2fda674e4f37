name,figure,value
edi_tile,bench_tile_latency_clocks,22
edi_tile,bench_tile_latency_from_beat_clocks,26
edi_tile,cell_area_um2,2986.35
edi_tile,core_area_um2,5173.45
edi_tile,die_area_um2,5266.53
edi_tile,excepted_endpoints,0
edi_tile,exceptions,4
edi_tile,hold_slack_ns,0.001524
edi_tile,period_ns,0.9259
edi_tile,power_mw,5.35525
edi_tile,setup_slack_ns,0.039264
edi_tile,synth_cells,18738
edi_tile,timed_endpoints,17732
edi_tile,wire_length_um,99074.1
edi_tile_eco,bench_tile_latency_clocks,22
edi_tile_eco,bench_tile_latency_from_beat_clocks,26
edi_tile_eco,cell_area_um2,3053.96
edi_tile_eco,core_area_um2,5173.45
edi_tile_eco,die_area_um2,5266.53
edi_tile_eco,excepted_endpoints,0
edi_tile_eco,exceptions,4
edi_tile_eco,hold_slack_ns,0.001937
edi_tile_eco,period_ns,0.9259
edi_tile_eco,power_mw,5.46139
edi_tile_eco,setup_slack_ns,0.011748
edi_tile_eco,synth_cells,18948
edi_tile_eco,timed_endpoints,17732
edi_tile_eco,wire_length_um,106999
edi_top,bench_samples_per_kcycle,4000
edi_top,cell_area_um2,3278.17
edi_top,core_area_um2,106401
edi_top,die_area_um2,106563
edi_top,excepted_endpoints,702
edi_top,exceptions,20
edi_top,hold_slack_ns,0.007438
edi_top,max_delays_ns,3.9259
edi_top,period_ns,0.9259
edi_top,power_mw,90.3179
edi_top,setup_slack_ns,0.105865
edi_top,synth_cells,13632
edi_top,timed_endpoints,34264
edi_top,wire_length_um,180932
edi_top_eco,bench_samples_per_kcycle,4000
edi_top_eco,cell_area_um2,3278.17
edi_top_eco,core_area_um2,106401
edi_top_eco,die_area_um2,106563
edi_top_eco,excepted_endpoints,702
edi_top_eco,exceptions,20
edi_top_eco,hold_slack_ns,0.007438
edi_top_eco,max_delays_ns,3.9259
edi_top_eco,period_ns,0.9259
edi_top_eco,power_mw,92.0068
edi_top_eco,setup_slack_ns,0.105865
edi_top_eco,synth_cells,13632
edi_top_eco,timed_endpoints,34264
edi_top_eco,wire_length_um,180932
