name,figure,value
needlefish,bench_event_rate_port0,0.9285
needlefish,bench_event_rate_port1,0.9285
needlefish,bench_lookup_cycles_max,5
needlefish,cell_area_um2,9692.7
needlefish,core_area_um2,41990.4
needlefish,die_area_um2,43828.6
needlefish,excepted_endpoints,0
needlefish,exceptions,2
needlefish,hold_slack_ns,0.005864
needlefish,period_ns,1.176
needlefish,power_mw,111.406
needlefish,setup_slack_ns,0.222474
needlefish,synth_cells,45152
needlefish,timed_endpoints,60686
needlefish,wire_length_um,555370
needlefish_1g,bench_event_rate_port0,0.9285
needlefish_1g,bench_event_rate_port1,0.9285
needlefish_1g,bench_lookup_cycles_max,5
needlefish_1g,cell_area_um2,9659.44
needlefish_1g,core_area_um2,41990.4
needlefish_1g,die_area_um2,43828.6
needlefish_1g,excepted_endpoints,0
needlefish_1g,exceptions,2
needlefish_1g,hold_slack_ns,0.00532
needlefish_1g,period_ns,1
needlefish_1g,power_mw,130.467
needlefish_1g,setup_slack_ns,0.060177
needlefish_1g,synth_cells,45328
needlefish_1g,timed_endpoints,60686
needlefish_1g,wire_length_um,550804
needlefish_1g_eco1,bench_event_rate_port0,0.9032
needlefish_1g_eco1,bench_event_rate_port1,0.9032
needlefish_1g_eco1,bench_lookup_cycles_max,5
needlefish_1g_eco1,bench_walker_wait_max,8
needlefish_1g_eco1,cell_area_um2,10046.1
needlefish_1g_eco1,core_area_um2,41990.4
needlefish_1g_eco1,die_area_um2,43828.6
needlefish_1g_eco1,excepted_endpoints,0
needlefish_1g_eco1,exceptions,2
needlefish_1g_eco1,hold_slack_ns,0.010622
needlefish_1g_eco1,period_ns,1
needlefish_1g_eco1,power_mw,131.102
needlefish_1g_eco1,setup_slack_ns,0.037704
needlefish_1g_eco1,synth_cells,46115
needlefish_1g_eco1,timed_endpoints,60774
needlefish_1g_eco1,wire_length_um,593518
needlefish_b0,bench_event_rate_port0,0.9032
needlefish_b0,bench_event_rate_port0_update_first,0.9263
needlefish_b0,bench_event_rate_port1,0.9032
needlefish_b0,bench_event_rate_port1_update_first,0.9263
needlefish_b0,bench_lookup_cycles_max,5
needlefish_b0,bench_walker_wait_max,8
needlefish_b0,bench_walker_wait_max_after_clear,8
needlefish_b0,bench_walker_wait_max_update_first,41
needlefish_b0,cell_area_um2,9571.49
needlefish_b0,core_area_um2,41990.4
needlefish_b0,die_area_um2,43828.6
needlefish_b0,excepted_endpoints,0
needlefish_b0,exceptions,2
needlefish_b0,hold_slack_ns,0.012399
needlefish_b0,period_ns,1.176
needlefish_b0,power_mw,101.268
needlefish_b0,setup_slack_ns,0.19905
needlefish_b0,standard_cell_power_mw,18.2954
needlefish_b0,synth_cells,46021
needlefish_b0,timed_endpoints,60802
needlefish_b0,wire_length_um,634369
needlefish_compact,bench_event_rate_port0,0.9032
needlefish_compact,bench_event_rate_port1,0.9032
needlefish_compact,bench_lookup_cycles_max,5
needlefish_compact,bench_walker_wait_max,8
needlefish_compact,cell_area_um2,9726.99
needlefish_compact,core_area_um2,34772.3
needlefish_compact,die_area_um2,36446.7
needlefish_compact,excepted_endpoints,0
needlefish_compact,exceptions,2
needlefish_compact,hold_slack_ns,0.012393
needlefish_compact,period_ns,1.176
needlefish_compact,power_mw,112.288
needlefish_compact,setup_slack_ns,0.196843
needlefish_compact,synth_cells,45945
needlefish_compact,timed_endpoints,60774
needlefish_compact,wire_length_um,651656
needlefish_compact_eco2,bench_event_rate_port0,0.9032
needlefish_compact_eco2,bench_event_rate_port0_update_first,0.9263
needlefish_compact_eco2,bench_event_rate_port1,0.9032
needlefish_compact_eco2,bench_event_rate_port1_update_first,0.9263
needlefish_compact_eco2,bench_lookup_cycles_max,5
needlefish_compact_eco2,bench_walker_wait_max,8
needlefish_compact_eco2,bench_walker_wait_max_after_clear,8
needlefish_compact_eco2,bench_walker_wait_max_update_first,41
needlefish_compact_eco2,cell_area_um2,9726.99
needlefish_compact_eco2,core_area_um2,34772.3
needlefish_compact_eco2,die_area_um2,36446.7
needlefish_compact_eco2,excepted_endpoints,0
needlefish_compact_eco2,exceptions,2
needlefish_compact_eco2,hold_slack_ns,0.012396
needlefish_compact_eco2,period_ns,1.176
needlefish_compact_eco2,power_mw,112.291
needlefish_compact_eco2,setup_slack_ns,0.198372
needlefish_compact_eco2,synth_cells,46154
needlefish_compact_eco2,timed_endpoints,60778
needlefish_compact_eco2,wire_length_um,652230
needlefish_eco1,bench_event_rate_port0,0.9032
needlefish_eco1,bench_event_rate_port1,0.9032
needlefish_eco1,bench_lookup_cycles_max,5
needlefish_eco1,bench_walker_wait_max,8
needlefish_eco1,cell_area_um2,10039.5
needlefish_eco1,core_area_um2,41990.4
needlefish_eco1,die_area_um2,43828.6
needlefish_eco1,excepted_endpoints,0
needlefish_eco1,exceptions,2
needlefish_eco1,hold_slack_ns,0.011265
needlefish_eco1,period_ns,1.176
needlefish_eco1,power_mw,111.888
needlefish_eco1,setup_slack_ns,0.069284
needlefish_eco1,synth_cells,45945
needlefish_eco1,timed_endpoints,60774
needlefish_eco1,wire_length_um,593451
