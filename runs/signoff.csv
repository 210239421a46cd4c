name,figure,value
henc,bench_block_cycles,1024
henc,bench_cycles,26636
henc,bench_header_latency,781
henc,bench_stall_200_header_latency,930
henc,bench_stall_400_header_latency,959
henc,cell_area_um2,562043
henc,core_area_um2,2.99856e+06
henc,die_area_um2,3.01303e+06
henc,excepted_endpoints,4686
henc,exceptions,16
henc,hold_slack_ns,0.099747
henc,max_delays_ns,32.5
henc,period_ns,12.5
henc,power_mw,83.5925
henc,setup_slack_ns,0.971045
henc,synth_cells,36204
henc,timed_endpoints,42732
henc,wire_length_um,2.51359e+06
henc90,bench_block_cycles,1024
henc90,bench_cycles,26650
henc90,bench_header_latency,778
henc90,bench_stall_200_header_latency,930
henc90,bench_stall_400_header_latency,959
henc90,cell_area_um2,562043
henc90,core_area_um2,2.99856e+06
henc90,die_area_um2,3.01303e+06
henc90,excepted_endpoints,4686
henc90,exceptions,16
henc90,hold_slack_ns,0.099747
henc90,max_delays_ns,31.111
henc90,period_ns,11.111
henc90,power_mw,93.9506
henc90,setup_slack_ns,0.20635
henc90,synth_cells,36204
henc90,timed_endpoints,42732
henc90,wire_length_um,2.51359e+06
henc90_eco,bench_block_cycles,1024
henc90_eco,bench_cycles,26650
henc90_eco,bench_header_latency,778
henc90_eco,bench_stall_200_header_latency,930
henc90_eco,bench_stall_400_header_latency,959
henc90_eco,cell_area_um2,564954
henc90_eco,core_area_um2,2.99856e+06
henc90_eco,die_area_um2,3.01303e+06
henc90_eco,excepted_endpoints,4604
henc90_eco,exceptions,16
henc90_eco,hold_slack_ns,0.120607
henc90_eco,max_delays_ns,31.111
henc90_eco,period_ns,11.111
henc90_eco,power_mw,93.8219
henc90_eco,setup_slack_ns,0.227126
henc90_eco,synth_cells,36270
henc90_eco,timed_endpoints,42709
henc90_eco,wire_length_um,2.54471e+06
henc_eco,bench_block_cycles,1024
henc_eco,bench_cycles,26636
henc_eco,bench_header_latency,781
henc_eco,bench_stall_200_header_latency,930
henc_eco,bench_stall_400_header_latency,959
henc_eco,cell_area_um2,564954
henc_eco,core_area_um2,2.99856e+06
henc_eco,die_area_um2,3.01303e+06
henc_eco,excepted_endpoints,4604
henc_eco,exceptions,16
henc_eco,hold_slack_ns,0.120607
henc_eco,max_delays_ns,32.5
henc_eco,period_ns,12.5
henc_eco,power_mw,83.4742
henc_eco,setup_slack_ns,0.921625
henc_eco,synth_cells,36270
henc_eco,timed_endpoints,42709
henc_eco,wire_length_um,2.54471e+06
