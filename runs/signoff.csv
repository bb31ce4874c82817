name,figure,value
bernau_ioc,bench_fill_cycles_per_line,2
bernau_ioc,bench_hit_bytes_per_port_cycle,16
bernau_ioc,bench_hit_latency_bank0,6
bernau_ioc,bench_hit_latency_bank1,6
bernau_ioc,bench_hit_latency_bank2,6
bernau_ioc,bench_hit_latency_bank3,6
bernau_ioc,bench_miss_bytes_per_cycle,3.27
bernau_ioc,bench_tracker_entries,12
bernau_ioc,cell_area_um2,32896
bernau_ioc,core_area_um2,114970
bernau_ioc,die_area_um2,116528
bernau_ioc,excepted_endpoints,7694
bernau_ioc,exceptions,8
bernau_ioc,hold_slack_ns,-0.038639
bernau_ioc,max_delays_ns,11.176
bernau_ioc,miss_bytes_per_cycle_per_entry,0.2725
bernau_ioc,period_ns,1.176
bernau_ioc,power_mw,228.613
bernau_ioc,setup_slack_ns,-0.031984
bernau_ioc,synth_cells,190508
bernau_ioc,timed_endpoints,158874
bernau_ioc,wire_length_um,2.95046e+06
