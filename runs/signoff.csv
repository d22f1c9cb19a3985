name,figure,value
adamite_ca,bench_contended_data_cycles,11
adamite_ca,bench_contended_response_cycles,9
adamite_ca,bench_cycles,24021
adamite_ca,bench_hit_interval_cycles,2
adamite_ca,bench_hit_latency_cycles,7
adamite_ca,bench_link_rx_line_interval_cycles,3
adamite_ca,bench_link_tx_line_interval_cycles,4
adamite_ca,bench_lookup_interval_cycles,1
adamite_ca,bench_miss_cycles,15241
adamite_ca,bench_miss_lines,900
adamite_ca,bench_snoop_data_cycles,8
adamite_ca,bench_snoop_response_cycles,6
adamite_ca,bench_starved_read_cycles,40
adamite_ca,bench_starved_read_snoops,8
adamite_ca,bench_tracker_entries,8
adamite_ca,bench_wb_miss_cycles,7150
adamite_ca,bench_wb_miss_lines,350
adamite_ca,bench_write_interval_cycles,2
adamite_ca,cell_area_um2,17606.7
adamite_ca,core_area_um2,160436
adamite_ca,die_area_um2,163964
adamite_ca,excepted_endpoints,0
adamite_ca,exceptions,2
adamite_ca,hold_slack_ns,0.005798
adamite_ca,miss_bandwidth_ratio,0.94482
adamite_ca,period_ns,0.769
adamite_ca,power_mw,263.519
adamite_ca,setup_slack_ns,0.00223
adamite_ca,synth_cells,76992
adamite_ca,timed_endpoints,109660
adamite_ca,wire_length_um,2.33336e+06
