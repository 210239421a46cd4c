name,figure,value
henc,bench_block_cycles,1024
henc,bench_cycles,26646
henc,bench_header_latency,790
henc,bench_stall_200_header_latency,939
henc,bench_stall_400_header_latency,959
henc,cell_area_um2,620982
henc,core_area_um2,2.99856e+06
henc,die_area_um2,3.01303e+06
henc,excepted_endpoints,4692
henc,exceptions,16
henc,hold_slack_ns,0.108414
henc,max_delays_ns,32.5
henc,period_ns,12.5
henc,power_mw,111.661
henc,setup_slack_ns,0.352088
henc,synth_cells,41493
henc,timed_endpoints,50035
henc,wire_length_um,2.60257e+06
