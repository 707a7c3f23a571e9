name,figure,value
ditso_rgbir,bench_cycles,44213
ditso_rgbir,bench_latency_cycles,4983
ditso_rgbir,bench_stall_cycles,0
ditso_rgbir,cell_area_um2,959371
ditso_rgbir,core_area_um2,2.99906e+06
ditso_rgbir,die_area_um2,3.09371e+06
ditso_rgbir,excepted_endpoints,15441
ditso_rgbir,exceptions,30
ditso_rgbir,hold_slack_ns,0.088112
ditso_rgbir,max_delays_ns,66.734
ditso_rgbir,period_ns,6.734
ditso_rgbir,power_mw,111.135
ditso_rgbir,setup_slack_ns,0.256337
ditso_rgbir,synth_cells,44333
ditso_rgbir,timed_endpoints,45060
ditso_rgbir,wire_length_um,3.11945e+06
ditso_rgbir_eco1,bench_cycles,44213
ditso_rgbir_eco1,bench_latency_cycles,4983
ditso_rgbir_eco1,bench_stall_cycles,0
ditso_rgbir_eco1,cell_area_um2,893371
ditso_rgbir_eco1,core_area_um2,2.99906e+06
ditso_rgbir_eco1,die_area_um2,3.09371e+06
ditso_rgbir_eco1,excepted_endpoints,15218
ditso_rgbir_eco1,exceptions,26
ditso_rgbir_eco1,hold_slack_ns,0.060706
ditso_rgbir_eco1,max_delays_ns,66.734
ditso_rgbir_eco1,period_ns,6.734
ditso_rgbir_eco1,power_mw,107.603
ditso_rgbir_eco1,setup_slack_ns,0.117291
ditso_rgbir_eco1,synth_cells,44281
ditso_rgbir_eco1,timed_endpoints,44973
ditso_rgbir_eco1,wire_length_um,2.94413e+06
