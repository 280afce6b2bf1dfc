name,figure,value
hfe,bench_loop_latency_cycles,21
hfe,bench_output_samples_per_cycle,4
hfe,cell_area_um2,14795.9
hfe,core_area_um2,35476.3
hfe,die_area_um2,37564.6
hfe,excepted_endpoints,162
hfe,exceptions,24
hfe,hold_slack_ns,-0.024692
hfe,max_delays_ns,1.241
hfe,period_ns,0.941
hfe,power_mw,80.8909
hfe,setup_slack_ns,0.0096
hfe,synth_cells,109887
hfe,timed_endpoints,32233
hfe,wire_length_um,462120
