name,figure,value
vsq,bench_lookup_cycles,3
vsq,bench_lookup_gbps,54.42
vsq,bench_store_gbps,54.42
vsq,bench_virus_from_ns,269
vsq,bench_virus_to_ns,3797
vsq,cell_area_um2,8439.74
vsq,core_area_um2,17450.6
vsq,die_area_um2,17450.6
vsq,excepted_endpoints,364
vsq,exceptions,15
vsq,hold_slack_ns,0.013776
vsq,max_delays_ns,1.176
vsq,period_ns,1.176
vsq,power_mw,56.0445
vsq,setup_slack_ns,0.177617
vsq,synth_cells,46069
vsq,timed_endpoints,67177
vsq,wire_length_um,553392
vsq_1ghz,bench_lookup_cycles,3
vsq_1ghz,bench_lookup_gbps,64
vsq_1ghz,bench_store_gbps,64
vsq_1ghz,bench_virus_from_ns,269
vsq_1ghz,bench_virus_to_ns,3269
vsq_1ghz,cell_area_um2,8439.74
vsq_1ghz,core_area_um2,17450.6
vsq_1ghz,die_area_um2,17450.6
vsq_1ghz,excepted_endpoints,364
vsq_1ghz,exceptions,15
vsq_1ghz,hold_slack_ns,0.013776
vsq_1ghz,max_delays_ns,1
vsq_1ghz,period_ns,1
vsq_1ghz,power_mw,65.5507
vsq_1ghz,setup_slack_ns,0.089617
vsq_1ghz,synth_cells,46069
vsq_1ghz,timed_endpoints,67177
vsq_1ghz,wire_length_um,553392
vsq_eco1,bench_lookup_cycles,3
vsq_eco1,bench_lookup_gbps,54.42
vsq_eco1,bench_store_gbps,54.42
vsq_eco1,bench_virus_from_ns,269
vsq_eco1,bench_virus_to_ns,3797
vsq_eco1,cell_area_um2,8709.06
vsq_eco1,core_area_um2,17450.6
vsq_eco1,die_area_um2,17450.6
vsq_eco1,excepted_endpoints,364
vsq_eco1,exceptions,15
vsq_eco1,hold_slack_ns,0.010606
vsq_eco1,max_delays_ns,1.176
vsq_eco1,period_ns,1.176
vsq_eco1,power_mw,57.9662
vsq_eco1,setup_slack_ns,0.174312
vsq_eco1,synth_cells,46323
vsq_eco1,timed_endpoints,67039
vsq_eco1,wire_length_um,542691
vsq_eco2,bench_lookup_cycles,3
vsq_eco2,bench_lookup_gbps,54.42
vsq_eco2,bench_store_gbps,54.42
vsq_eco2,bench_virus_from_ns,269
vsq_eco2,bench_virus_to_ns,3797
vsq_eco2,cell_area_um2,8450.83
vsq_eco2,core_area_um2,17450.6
vsq_eco2,die_area_um2,17450.6
vsq_eco2,excepted_endpoints,364
vsq_eco2,exceptions,15
vsq_eco2,hold_slack_ns,0.010851
vsq_eco2,max_delays_ns,1.176
vsq_eco2,period_ns,1.176
vsq_eco2,power_mw,56.716
vsq_eco2,setup_slack_ns,0.195944
vsq_eco2,synth_cells,47175
vsq_eco2,timed_endpoints,67117
vsq_eco2,wire_length_um,565256
vsq_eco2_1ghz,bench_lookup_cycles,3
vsq_eco2_1ghz,bench_lookup_gbps,64
vsq_eco2_1ghz,bench_store_gbps,64
vsq_eco2_1ghz,bench_virus_from_ns,269
vsq_eco2_1ghz,bench_virus_to_ns,3269
vsq_eco2_1ghz,cell_area_um2,8450.83
vsq_eco2_1ghz,core_area_um2,17450.6
vsq_eco2_1ghz,die_area_um2,17450.6
vsq_eco2_1ghz,excepted_endpoints,364
vsq_eco2_1ghz,exceptions,15
vsq_eco2_1ghz,hold_slack_ns,0.010851
vsq_eco2_1ghz,max_delays_ns,1
vsq_eco2_1ghz,period_ns,1
vsq_eco2_1ghz,power_mw,66.3649
vsq_eco2_1ghz,setup_slack_ns,0.074418
vsq_eco2_1ghz,synth_cells,47175
vsq_eco2_1ghz,timed_endpoints,67117
vsq_eco2_1ghz,wire_length_um,565256
