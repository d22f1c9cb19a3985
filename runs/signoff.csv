name,figure,value
adamite_ca,bench_cycles,24013
adamite_ca,bench_hit_latency_cycles,7
adamite_ca,bench_miss_cycles,15234
adamite_ca,bench_miss_lines,900
adamite_ca,bench_snoop_data_cycles,8
adamite_ca,bench_snoop_response_cycles,6
adamite_ca,bench_tracker_entries,8
adamite_ca,bench_wb_miss_cycles,6773
adamite_ca,bench_wb_miss_lines,350
adamite_ca,cell_area_um2,16781.6
adamite_ca,core_area_um2,160436
adamite_ca,die_area_um2,163964
adamite_ca,excepted_endpoints,0
adamite_ca,exceptions,2
adamite_ca,hold_slack_ns,0.004041
adamite_ca,miss_bandwidth_ratio,0.945254
adamite_ca,period_ns,0.769
adamite_ca,power_mw,265.212
adamite_ca,setup_slack_ns,0.006793
adamite_ca,synth_cells,73356
adamite_ca,timed_endpoints,102910
adamite_ca,wire_length_um,2.36056e+06
