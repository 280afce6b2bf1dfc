name,figure,value
hfe,bench_loop_latency_cycles,21
hfe,bench_output_samples_per_cycle,4
hfe,cell_area_um2,11063.6
hfe,core_area_um2,28291.7
hfe,die_area_um2,30159.8
hfe,excepted_endpoints,162
hfe,exceptions,24
hfe,hold_slack_ns,0.014609
hfe,max_delays_ns,1.241
hfe,period_ns,0.941
hfe,power_mw,69.8639
hfe,setup_slack_ns,0.01552
hfe,synth_cells,79560
hfe,timed_endpoints,28013
hfe,wire_length_um,358005
hfe_eco,bench_loop_latency_cycles,21
hfe_eco,bench_output_samples_per_cycle,4
hfe_eco,cell_area_um2,10984.3
hfe_eco,core_area_um2,28291.7
hfe_eco,die_area_um2,30159.8
hfe_eco,excepted_endpoints,162
hfe_eco,exceptions,24
hfe_eco,hold_slack_ns,0.001724
hfe_eco,max_delays_ns,1.241
hfe_eco,period_ns,0.941
hfe_eco,power_mw,69.7611
hfe_eco,setup_slack_ns,0.015266
hfe_eco,synth_cells,79331
hfe_eco,timed_endpoints,28017
hfe_eco,wire_length_um,366144
