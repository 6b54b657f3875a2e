name,figure,value
vsq,bench_lookup_cycles,3
vsq,bench_lookup_gbps,54.42
vsq,bench_store_gbps,54.42
vsq,bench_virus_from_ns,269
vsq,bench_virus_to_ns,3797
vsq,cell_area_um2,8708.71
vsq,core_area_um2,17450.6
vsq,die_area_um2,17450.6
vsq,excepted_endpoints,364
vsq,exceptions,15
vsq,hold_slack_ns,0.010606
vsq,max_delays_ns,1.176
vsq,period_ns,1.176
vsq,power_mw,58.5233
vsq,setup_slack_ns,0.174496
vsq,synth_cells,46408
vsq,timed_endpoints,67039
vsq,wire_length_um,542673
