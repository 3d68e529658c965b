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
