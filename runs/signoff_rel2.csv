name,figure,value
lucknow_ilv,bench_latency_cycles,22
lucknow_ilv,bench_steady_from_ns,2804.3
lucknow_ilv,bench_steady_to_ns,4167.38
lucknow_ilv,bench_symbols_per_cycle,16
lucknow_ilv,cell_area_um2,13514.7
lucknow_ilv,core_area_um2,36723.7
lucknow_ilv,die_area_um2,38405.2
lucknow_ilv,excepted_endpoints,4
lucknow_ilv,exceptions,8
lucknow_ilv,hold_slack_ns,6.5e-05
lucknow_ilv,max_delays_ns,0.8889
lucknow_ilv,period_ns,0.8889
lucknow_ilv,power_mw,71.8974
lucknow_ilv,setup_slack_ns,0.003022
lucknow_ilv,synth_cells,75964
lucknow_ilv,timed_endpoints,62736
lucknow_ilv,wire_length_um,754982
