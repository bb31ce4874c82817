name,figure,value
bernau_ioc,bench_fill_cycles_per_line,2
bernau_ioc,bench_hit_bytes_per_port_cycle,16
bernau_ioc,bench_hit_latency_bank0,6
bernau_ioc,bench_hit_latency_bank1,6
bernau_ioc,bench_hit_latency_bank2,6
bernau_ioc,bench_hit_latency_bank3,6
bernau_ioc,bench_miss_bytes_per_cycle,3.3295
bernau_ioc,bench_tracker_entries,12
bernau_ioc,cell_area_um2,33171.7
bernau_ioc,core_area_um2,114970
bernau_ioc,die_area_um2,116528
bernau_ioc,excepted_endpoints,7762
bernau_ioc,exceptions,8
bernau_ioc,hold_slack_ns,-0.009035
bernau_ioc,max_delays_ns,11.176
bernau_ioc,miss_bytes_per_cycle_per_entry,0.277458
bernau_ioc,period_ns,1.176
bernau_ioc,power_mw,229.846
bernau_ioc,setup_slack_ns,-0.033377
bernau_ioc,synth_cells,191232
bernau_ioc,timed_endpoints,160472
bernau_ioc,wire_length_um,2.95015e+06
