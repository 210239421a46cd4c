name,figure,value
henc,bench_block_cycles,1024
henc,bench_cycles,26636
henc,bench_header_latency,781
henc,bench_stall_200_header_latency,930
henc,bench_stall_400_header_latency,959
henc,cell_area_um2,565345
henc,core_area_um2,2.99856e+06
henc,die_area_um2,3.01303e+06
henc,excepted_endpoints,4588
henc,exceptions,16
henc,hold_slack_ns,0.110253
henc,max_delays_ns,32.5
henc,period_ns,12.5
henc,power_mw,84.3991
henc,setup_slack_ns,0.29516
henc,synth_cells,37535
henc,timed_endpoints,43291
henc,wire_length_um,2.56706e+06
henc_eco,bench_block_cycles,1024
henc_eco,bench_cycles,26636
henc_eco,bench_header_latency,781
henc_eco,bench_stall_200_header_latency,930
henc_eco,bench_stall_400_header_latency,959
henc_eco,cell_area_um2,575383
henc_eco,core_area_um2,2.99856e+06
henc_eco,die_area_um2,3.01303e+06
henc_eco,excepted_endpoints,4660
henc_eco,exceptions,16
henc_eco,hold_slack_ns,0.110305
henc_eco,max_delays_ns,32.5
henc_eco,period_ns,12.5
henc_eco,power_mw,87.0222
henc_eco,setup_slack_ns,0.419465
henc_eco,synth_cells,36795
henc_eco,timed_endpoints,43867
henc_eco,wire_length_um,2.5716e+06
