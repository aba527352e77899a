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
mcs_4k,bench_cycles,5592
mcs_4k,bench_match_interval_cycles,8
mcs_4k,bench_match_latency_cycles,8
mcs_4k,cell_area_um2,10800.1
mcs_4k,core_area_um2,49579.9
mcs_4k,die_area_um2,53617.5
mcs_4k,excepted_endpoints,316
mcs_4k,exceptions,5
mcs_4k,hold_slack_ns,0.013292
mcs_4k,max_delays_ns,1.25
mcs_4k,period_ns,1.25
mcs_4k,power_mw,135.431
mcs_4k,setup_slack_ns,0.084297
mcs_4k,synth_cells,59161
mcs_4k,timed_endpoints,67881
mcs_4k,wire_length_um,603411
mcs_900,bench_cycles,5633
mcs_900,bench_match_interval_cycles,8
mcs_900,bench_match_latency_cycles,8
mcs_900,cell_area_um2,10394.8
mcs_900,core_area_um2,49579.9
mcs_900,die_area_um2,53617.5
mcs_900,excepted_endpoints,316
mcs_900,exceptions,9
mcs_900,hold_slack_ns,0.01422
mcs_900,max_delays_ns,2.361
mcs_900,period_ns,1.111
mcs_900,power_mw,133.711
mcs_900,setup_slack_ns,0.039193
mcs_900,synth_cells,59537
mcs_900,timed_endpoints,63891
mcs_900,wire_length_um,540809
mcs_compact,bench_cycles,5392
mcs_compact,bench_match_interval_cycles,8
mcs_compact,bench_match_latency_cycles,8
mcs_compact,cell_area_um2,10332.5
mcs_compact,core_area_um2,39233.5
mcs_compact,die_area_um2,42834.4
mcs_compact,excepted_endpoints,316
mcs_compact,exceptions,5
mcs_compact,hold_slack_ns,0.014515
mcs_compact,max_delays_ns,1.25
mcs_compact,period_ns,1.25
mcs_compact,power_mw,87.7023
mcs_compact,setup_slack_ns,0.095549
mcs_compact,synth_cells,57806
mcs_compact,timed_endpoints,64381
mcs_compact,wire_length_um,533861
mcs_compact_900,bench_cycles,5633
mcs_compact_900,bench_match_interval_cycles,8
mcs_compact_900,bench_match_latency_cycles,8
mcs_compact_900,cell_area_um2,10557.5
mcs_compact_900,core_area_um2,39233.5
mcs_compact_900,die_area_um2,42834.4
mcs_compact_900,excepted_endpoints,316
mcs_compact_900,exceptions,9
mcs_compact_900,hold_slack_ns,0.014114
mcs_compact_900,max_delays_ns,2.361
mcs_compact_900,period_ns,1.111
mcs_compact_900,power_mw,98.2118
mcs_compact_900,setup_slack_ns,0.039408
mcs_compact_900,synth_cells,58997
mcs_compact_900,timed_endpoints,64369
mcs_compact_900,wire_length_um,555962
mcs_eco1,bench_cycles,5392
mcs_eco1,bench_match_interval_cycles,8
mcs_eco1,bench_match_latency_cycles,8
mcs_eco1,cell_area_um2,10127.4
mcs_eco1,core_area_um2,49579.9
mcs_eco1,die_area_um2,53617.5
mcs_eco1,excepted_endpoints,316
mcs_eco1,exceptions,5
mcs_eco1,hold_slack_ns,0.013851
mcs_eco1,max_delays_ns,1.25
mcs_eco1,period_ns,1.25
mcs_eco1,power_mw,119.543
mcs_eco1,setup_slack_ns,0.050959
mcs_eco1,synth_cells,58284
mcs_eco1,timed_endpoints,63891
mcs_eco1,wire_length_um,519167
mcs_eco2,bench_cycles,5392
mcs_eco2,bench_match_interval_cycles,8
mcs_eco2,bench_match_latency_cycles,8
mcs_eco2,cell_area_um2,10260.1
mcs_eco2,core_area_um2,49579.9
mcs_eco2,die_area_um2,53617.5
mcs_eco2,excepted_endpoints,316
mcs_eco2,exceptions,5
mcs_eco2,hold_slack_ns,0.014062
mcs_eco2,max_delays_ns,1.25
mcs_eco2,period_ns,1.25
mcs_eco2,power_mw,119.378
mcs_eco2,setup_slack_ns,0.043649
mcs_eco2,synth_cells,57533
mcs_eco2,timed_endpoints,64217
mcs_eco2,wire_length_um,532981
mcs_lp,bench_cycles,5392
mcs_lp,bench_match_interval_cycles,8
mcs_lp,bench_match_latency_cycles,8
mcs_lp,cell_area_um2,10280.9
mcs_lp,core_area_um2,49579.9
mcs_lp,die_area_um2,53617.5
mcs_lp,excepted_endpoints,316
mcs_lp,exceptions,5
mcs_lp,hold_slack_ns,0.01391
mcs_lp,max_delays_ns,1.25
mcs_lp,period_ns,1.25
mcs_lp,power_mw,87.45
mcs_lp,setup_slack_ns,0.043896
mcs_lp,synth_cells,57806
mcs_lp,timed_endpoints,64387
mcs_lp,wire_length_um,522373
mcs_spare,bench_cycles,5392
mcs_spare,bench_match_interval_cycles,8
mcs_spare,bench_match_latency_cycles,8
mcs_spare,cell_area_um2,10260.1
mcs_spare,core_area_um2,49579.9
mcs_spare,die_area_um2,53617.5
mcs_spare,excepted_endpoints,316
mcs_spare,exceptions,5
mcs_spare,hold_slack_ns,0.014142
mcs_spare,max_delays_ns,1.25
mcs_spare,period_ns,1.25
mcs_spare,power_mw,119.375
mcs_spare,setup_slack_ns,0.061014
mcs_spare,synth_cells,58284
mcs_spare,timed_endpoints,64185
mcs_spare,wire_length_um,523209
