name,figure,value
mcs,bench_cycles,5400
mcs,bench_match_interval_cycles,8
mcs,bench_match_latency_cycles,8
mcs,cell_area_um2,9941.26
mcs,core_area_um2,49579.9
mcs,die_area_um2,53617.5
mcs,excepted_endpoints,316
mcs,exceptions,6
mcs,hold_slack_ns,0.014086
mcs,max_delays_ns,1.25
mcs,period_ns,1.25
mcs,power_mw,119.132
mcs,setup_slack_ns,0.042089
mcs,synth_cells,58713
mcs,timed_endpoints,49096
mcs,wire_length_um,529227
