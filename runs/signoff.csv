name,figure,value
acl_slice,bench_latency_cycles,17
acl_slice,bench_lookups_per_cycle,1
acl_slice,cell_area_um2,4294.39
acl_slice,core_area_um2,33312.4
acl_slice,die_area_um2,34908
acl_slice,excepted_endpoints,0
acl_slice,exceptions,1
acl_slice,hold_slack_ns,0.011626
acl_slice,period_ns,0.709
acl_slice,power_mw,92.5827
acl_slice,setup_slack_ns,0.002992
acl_slice,synth_cells,19359
acl_slice,timed_endpoints,29490
acl_slice,wire_length_um,305699
acl_top,bench_latency_cycles,17
acl_top,bench_lookups_per_cycle,1
acl_top,cell_area_um2,7645.68
acl_top,core_area_um2,359744
acl_top,die_area_um2,359744
acl_top,excepted_endpoints,1952
acl_top,exceptions,9
acl_top,hold_slack_ns,0.005147
acl_top,max_delays_ns,5.709
acl_top,period_ns,0.709
acl_top,power_mw,795.723
acl_top,setup_slack_ns,0.00148
acl_top,synth_cells,30277
acl_top,timed_endpoints,46938
acl_top,wire_length_um,1.07342e+06
