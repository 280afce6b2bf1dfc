name,figure,value
hfe,bench_loop_latency_cycles,21
hfe,bench_output_samples_per_cycle,4
hfe,cell_area_um2,14803.1
hfe,core_area_um2,35091.4
hfe,die_area_um2,37168.5
hfe,excepted_endpoints,162
hfe,exceptions,24
hfe,hold_slack_ns,0.003622
hfe,max_delays_ns,1.241
hfe,period_ns,0.941
hfe,power_mw,80.9235
hfe,setup_slack_ns,0.011218
hfe,synth_cells,109887
hfe,timed_endpoints,32233
hfe,wire_length_um,465079
