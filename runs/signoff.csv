name,figure,value
needlefish,bench_event_rate_port0,0.9285
needlefish,bench_event_rate_port1,0.9285
needlefish,bench_lookup_cycles_max,5
needlefish,cell_area_um2,9657.62
needlefish,core_area_um2,41990.4
needlefish,die_area_um2,43828.6
needlefish,excepted_endpoints,0
needlefish,exceptions,2
needlefish,hold_slack_ns,0.005506
needlefish,period_ns,1.176
needlefish,power_mw,111.183
needlefish,setup_slack_ns,0.222874
needlefish,synth_cells,45044
needlefish,timed_endpoints,60686
needlefish,wire_length_um,547656
needlefish_1g,bench_event_rate_port0,0.9285
needlefish_1g,bench_event_rate_port1,0.9285
needlefish_1g,bench_lookup_cycles_max,5
needlefish_1g,cell_area_um2,9847.29
needlefish_1g,core_area_um2,41990.4
needlefish_1g,die_area_um2,43828.6
needlefish_1g,excepted_endpoints,0
needlefish_1g,exceptions,2
needlefish_1g,hold_slack_ns,0.005891
needlefish_1g,period_ns,1
needlefish_1g,power_mw,130.944
needlefish_1g,setup_slack_ns,0.077842
needlefish_1g,synth_cells,45041
needlefish_1g,timed_endpoints,60686
needlefish_1g,wire_length_um,570232
needlefish_1g_eco1,bench_event_rate_port0,0.9032
needlefish_1g_eco1,bench_event_rate_port1,0.9032
needlefish_1g_eco1,bench_lookup_cycles_max,5
needlefish_1g_eco1,bench_walker_wait_max,8
needlefish_1g_eco1,cell_area_um2,10201.4
needlefish_1g_eco1,core_area_um2,41990.4
needlefish_1g_eco1,die_area_um2,43828.6
needlefish_1g_eco1,excepted_endpoints,0
needlefish_1g_eco1,exceptions,2
needlefish_1g_eco1,hold_slack_ns,0.011312
needlefish_1g_eco1,period_ns,1
needlefish_1g_eco1,power_mw,131.378
needlefish_1g_eco1,setup_slack_ns,0.0621
needlefish_1g_eco1,synth_cells,46063
needlefish_1g_eco1,timed_endpoints,60774
needlefish_1g_eco1,wire_length_um,601607
needlefish_b0,bench_event_rate_port0,0.9032
needlefish_b0,bench_event_rate_port0_update_first,0.9263
needlefish_b0,bench_event_rate_port1,0.9032
needlefish_b0,bench_event_rate_port1_update_first,0.9263
needlefish_b0,bench_lookup_cycles_max,5
needlefish_b0,bench_walker_wait_max,8
needlefish_b0,bench_walker_wait_max_after_clear,8
needlefish_b0,bench_walker_wait_max_update_first,41
needlefish_b0,cell_area_um2,9495.98
needlefish_b0,core_area_um2,41990.4
needlefish_b0,die_area_um2,43828.6
needlefish_b0,excepted_endpoints,0
needlefish_b0,exceptions,2
needlefish_b0,hold_slack_ns,0.011305
needlefish_b0,period_ns,1.176
needlefish_b0,power_mw,101.472
needlefish_b0,setup_slack_ns,0.225224
needlefish_b0,standard_cell_power_mw,18.5016
needlefish_b0,synth_cells,45966
needlefish_b0,timed_endpoints,60802
needlefish_b0,wire_length_um,609854
needlefish_compact,bench_event_rate_port0,0.9032
needlefish_compact,bench_event_rate_port1,0.9032
needlefish_compact,bench_lookup_cycles_max,5
needlefish_compact,bench_walker_wait_max,8
needlefish_compact,cell_area_um2,9721.61
needlefish_compact,core_area_um2,34772.3
needlefish_compact,die_area_um2,36446.7
needlefish_compact,excepted_endpoints,0
needlefish_compact,exceptions,2
needlefish_compact,hold_slack_ns,0.012407
needlefish_compact,period_ns,1.176
needlefish_compact,power_mw,112.195
needlefish_compact,setup_slack_ns,0.210992
needlefish_compact,synth_cells,45940
needlefish_compact,timed_endpoints,60774
needlefish_compact,wire_length_um,649288
needlefish_compact_eco2,bench_event_rate_port0,0.9032
needlefish_compact_eco2,bench_event_rate_port0_update_first,0.9263
needlefish_compact_eco2,bench_event_rate_port1,0.9032
needlefish_compact_eco2,bench_event_rate_port1_update_first,0.9263
needlefish_compact_eco2,bench_lookup_cycles_max,5
needlefish_compact_eco2,bench_walker_wait_max,8
needlefish_compact_eco2,bench_walker_wait_max_after_clear,8
needlefish_compact_eco2,bench_walker_wait_max_update_first,41
needlefish_compact_eco2,cell_area_um2,9721.61
needlefish_compact_eco2,core_area_um2,34772.3
needlefish_compact_eco2,die_area_um2,36446.7
needlefish_compact_eco2,excepted_endpoints,0
needlefish_compact_eco2,exceptions,2
needlefish_compact_eco2,hold_slack_ns,0.012407
needlefish_compact_eco2,period_ns,1.176
needlefish_compact_eco2,power_mw,112.197
needlefish_compact_eco2,setup_slack_ns,0.213394
needlefish_compact_eco2,synth_cells,45995
needlefish_compact_eco2,timed_endpoints,60778
needlefish_compact_eco2,wire_length_um,649721
needlefish_eco1,bench_event_rate_port0,0.9032
needlefish_eco1,bench_event_rate_port1,0.9032
needlefish_eco1,bench_lookup_cycles_max,5
needlefish_eco1,bench_walker_wait_max,8
needlefish_eco1,cell_area_um2,10015.2
needlefish_eco1,core_area_um2,41990.4
needlefish_eco1,die_area_um2,43828.6
needlefish_eco1,excepted_endpoints,0
needlefish_eco1,exceptions,2
needlefish_eco1,hold_slack_ns,0.010555
needlefish_eco1,period_ns,1.176
needlefish_eco1,power_mw,111.641
needlefish_eco1,setup_slack_ns,0.140694
needlefish_eco1,synth_cells,45940
needlefish_eco1,timed_endpoints,60774
needlefish_eco1,wire_length_um,585229
