name,figure,value
lucknow_ilv,bench_latency_cycles,22
lucknow_ilv,bench_steady_from_ns,2804.3
lucknow_ilv,bench_steady_to_ns,4167.38
lucknow_ilv,bench_symbols_per_cycle,16
lucknow_ilv,cell_area_um2,13473.3
lucknow_ilv,core_area_um2,36723.7
lucknow_ilv,die_area_um2,38405.2
lucknow_ilv,excepted_endpoints,4
lucknow_ilv,exceptions,8
lucknow_ilv,hold_slack_ns,0.000932
lucknow_ilv,max_delays_ns,0.8889
lucknow_ilv,period_ns,0.8889
lucknow_ilv,power_mw,71.6235
lucknow_ilv,setup_slack_ns,0.00566
lucknow_ilv,synth_cells,75964
lucknow_ilv,timed_endpoints,62736
lucknow_ilv,wire_length_um,739437
