name,figure,value
ipf,bench_delivered_lines_per_cycle,1
ipf,bench_fill_to_request_cycles,6
ipf,bench_scan_lines_per_cycle,1
ipf,cell_area_um2,7930.57
ipf,core_area_um2,79985.3
ipf,die_area_um2,79985.3
ipf,excepted_endpoints,0
ipf,exceptions,2
ipf,hold_slack_ns,0.005002
ipf,period_ns,1.0416
ipf,power_mw,109.686
ipf,setup_slack_ns,0.023895
ipf,synth_cells,39912
ipf,timed_endpoints,46937
ipf,wire_length_um,1.22973e+06
ipf_1100,bench_delivered_lines_per_cycle,1
ipf_1100,bench_fill_to_request_cycles,6
ipf_1100,bench_scan_lines_per_cycle,1
ipf_1100,cell_area_um2,8080.24
ipf_1100,core_area_um2,79985.3
ipf_1100,die_area_um2,79985.3
ipf_1100,excepted_endpoints,0
ipf_1100,exceptions,2
ipf_1100,fill_gbps,70.407
ipf_1100,hold_slack_ns,0.009508
ipf_1100,period_ns,0.909
ipf_1100,power_mw,126.343
ipf_1100,setup_slack_ns,0.007113
ipf_1100,synth_cells,41049
ipf_1100,timed_endpoints,47415
ipf_1100,wire_length_um,1.26948e+06
ipf_compact,bench_delivered_lines_per_cycle,1
ipf_compact,bench_fill_to_request_cycles,6
ipf_compact,bench_scan_lines_per_cycle,1
ipf_compact,cell_area_um2,8325.62
ipf_compact,core_area_um2,71771.9
ipf_compact,die_area_um2,71771.9
ipf_compact,excepted_endpoints,0
ipf_compact,exceptions,2
ipf_compact,hold_slack_ns,0.006604
ipf_compact,period_ns,1.0416
ipf_compact,power_mw,111.042
ipf_compact,setup_slack_ns,0.027083
ipf_compact,synth_cells,40714
ipf_compact,timed_endpoints,47715
ipf_compact,wire_length_um,1.32643e+06
ipf_compact_metal,bench_delivered_lines_per_cycle,1
ipf_compact_metal,bench_fill_to_request_cycles,6
ipf_compact_metal,bench_scan_lines_per_cycle,1
ipf_compact_metal,cell_area_um2,8325.62
ipf_compact_metal,core_area_um2,71771.9
ipf_compact_metal,die_area_um2,71771.9
ipf_compact_metal,excepted_endpoints,0
ipf_compact_metal,exceptions,2
ipf_compact_metal,hold_slack_ns,0.006604
ipf_compact_metal,period_ns,1.0416
ipf_compact_metal,power_mw,111.044
ipf_compact_metal,setup_slack_ns,0.026276
ipf_compact_metal,synth_cells,40706
ipf_compact_metal,timed_endpoints,47717
ipf_compact_metal,wire_length_um,1.3272e+06
ipf_eco,bench_delivered_lines_per_cycle,1
ipf_eco,bench_fill_to_request_cycles,6
ipf_eco,bench_scan_lines_per_cycle,1
ipf_eco,cell_area_um2,8048.77
ipf_eco,changed_cells_pct,1.84985
ipf_eco,core_area_um2,79985.3
ipf_eco,die_area_um2,79985.3
ipf_eco,excepted_endpoints,0
ipf_eco,exceptions,2
ipf_eco,hold_slack_ns,0.004237
ipf_eco,period_ns,1.0416
ipf_eco,power_mw,109.902
ipf_eco,setup_slack_ns,0.020731
ipf_eco,synth_cells,40714
ipf_eco,timed_endpoints,47415
ipf_eco,wire_length_um,1.26128e+06
