name,figure,value
needlefish,bench_event_rate_port0,0.9285
needlefish,bench_event_rate_port1,0.9285
needlefish,bench_lookup_cycles_max,5
needlefish,cell_area_um2,9937.47
needlefish,core_area_um2,41990.4
needlefish,die_area_um2,43828.6
needlefish,excepted_endpoints,0
needlefish,exceptions,2
needlefish,hold_slack_ns,0.00874
needlefish,period_ns,1.176
needlefish,power_mw,111.493
needlefish,setup_slack_ns,0.138287
needlefish,synth_cells,44613
needlefish,timed_endpoints,60302
needlefish,wire_length_um,553523
