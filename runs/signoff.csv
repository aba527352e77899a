name,figure,value
mcs,bench_cycles,5400
mcs,bench_match_interval_cycles,8
mcs,bench_match_latency_cycles,8
mcs,cell_area_um2,10119.4
mcs,core_area_um2,49579.9
mcs,die_area_um2,53617.5
mcs,excepted_endpoints,316
mcs,exceptions,5
mcs,hold_slack_ns,0.013851
mcs,max_delays_ns,1.25
mcs,period_ns,1.25
mcs,power_mw,119.525
mcs,setup_slack_ns,0.050959
mcs,synth_cells,57130
mcs,timed_endpoints,63891
mcs,wire_length_um,518730
