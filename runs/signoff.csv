name,figure,value
edi_tile,bench_tile_latency_clocks,22
edi_tile,bench_tile_latency_from_beat_clocks,26
edi_tile,cell_area_um2,3124.71
edi_tile,core_area_um2,5173.45
edi_tile,die_area_um2,5266.53
edi_tile,excepted_endpoints,0
edi_tile,exceptions,4
edi_tile,hold_slack_ns,0.00905
edi_tile,period_ns,0.8333
edi_tile,power_mw,6.0292
edi_tile,setup_slack_ns,0.026659
edi_tile,synth_cells,19813
edi_tile,timed_endpoints,17732
edi_tile,wire_length_um,98577.9
edi_tile_trial,bench_tile_latency_clocks,22
edi_tile_trial,bench_tile_latency_from_beat_clocks,26
edi_tile_trial,cell_area_um2,3124.71
edi_tile_trial,core_area_um2,5173.45
edi_tile_trial,die_area_um2,5266.53
edi_tile_trial,excepted_endpoints,0
edi_tile_trial,exceptions,4
edi_tile_trial,hold_slack_ns,0.009058
edi_tile_trial,period_ns,0.8333
edi_tile_trial,power_mw,6.03137
edi_tile_trial,setup_slack_ns,0.026669
edi_tile_trial,synth_cells,19813
edi_tile_trial,timed_endpoints,17732
edi_tile_trial,wire_length_um,98806
edi_top,bench_samples_per_kcycle,4000
edi_top,cell_area_um2,3369.1
edi_top,core_area_um2,106401
edi_top,die_area_um2,106563
edi_top,excepted_endpoints,702
edi_top,exceptions,20
edi_top,hold_slack_ns,0.005019
edi_top,max_delays_ns,3.8333
edi_top,period_ns,0.8333
edi_top,power_mw,101.725
edi_top,setup_slack_ns,0.055046
edi_top,synth_cells,13402
edi_top,timed_endpoints,34264
edi_top,wire_length_um,182383
edi_top_eco,bench_samples_per_kcycle,4000
edi_top_eco,cell_area_um2,3369.1
edi_top_eco,core_area_um2,106401
edi_top_eco,die_area_um2,106563
edi_top_eco,excepted_endpoints,702
edi_top_eco,exceptions,20
edi_top_eco,hold_slack_ns,0.006041
edi_top_eco,max_delays_ns,3.8333
edi_top_eco,period_ns,0.8333
edi_top_eco,power_mw,101.727
edi_top_eco,setup_slack_ns,0.055034
edi_top_eco,synth_cells,13382
edi_top_eco,timed_endpoints,34268
edi_top_eco,wire_length_um,182553
edi_top_trial,bench_samples_per_kcycle,4000
edi_top_trial,cell_area_um2,3372.78
edi_top_trial,core_area_um2,106401
edi_top_trial,die_area_um2,106563
edi_top_trial,excepted_endpoints,702
edi_top_trial,exceptions,20
edi_top_trial,hold_slack_ns,0.008649
edi_top_trial,max_delays_ns,3.8333
edi_top_trial,period_ns,0.8333
edi_top_trial,power_mw,101.784
edi_top_trial,setup_slack_ns,0.068491
edi_top_trial,synth_cells,13402
edi_top_trial,timed_endpoints,34264
edi_top_trial,wire_length_um,182581
