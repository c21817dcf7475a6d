name,figure,value
lucknow_ilv,bench_latency_cycles,22
lucknow_ilv,bench_steady_from_ns,2804.3
lucknow_ilv,bench_steady_to_ns,4167.38
lucknow_ilv,bench_symbols_per_cycle,16
lucknow_ilv,cell_area_um2,13010.8
lucknow_ilv,core_area_um2,36733.1
lucknow_ilv,die_area_um2,38414.8
lucknow_ilv,excepted_endpoints,4
lucknow_ilv,exceptions,8
lucknow_ilv,hold_slack_ns,0.002763
lucknow_ilv,max_delays_ns,0.8889
lucknow_ilv,period_ns,0.8889
lucknow_ilv,power_mw,70.5572
lucknow_ilv,setup_slack_ns,0.007993
lucknow_ilv,synth_cells,76065
lucknow_ilv,timed_endpoints,62736
lucknow_ilv,wire_length_um,715677
