name,figure,value
meadowlark_sync,bench_latency_cycles,113
meadowlark_sync,bench_samples_per_cycle,8
meadowlark_sync,cell_area_um2,21509
meadowlark_sync,core_area_um2,44917
meadowlark_sync,die_area_um2,47181.6
meadowlark_sync,excepted_endpoints,9290
meadowlark_sync,exceptions,23
meadowlark_sync,hold_slack_ns,0.0073
meadowlark_sync,max_delays_ns,11
meadowlark_sync,period_ns,1.1364
meadowlark_sync,power_mw,177.34
meadowlark_sync,setup_slack_ns,0.042491
meadowlark_sync,synth_cells,108871
meadowlark_sync,timed_endpoints,201703
meadowlark_sync,wire_length_um,603374
meadowlark_sync-last_marker,bench_latency_cycles,112
meadowlark_sync-last_marker,bench_samples_per_cycle,8
meadowlark_sync-last_marker,cell_area_um2,20772.2
meadowlark_sync-last_marker,core_area_um2,44917
meadowlark_sync-last_marker,die_area_um2,47181.6
meadowlark_sync-last_marker,excepted_endpoints,34950
meadowlark_sync-last_marker,exceptions,23
meadowlark_sync-last_marker,hold_slack_ns,0.006109
meadowlark_sync-last_marker,max_delays_ns,11
meadowlark_sync-last_marker,period_ns,1.1364
meadowlark_sync-last_marker,power_mw,187.381
meadowlark_sync-last_marker,setup_slack_ns,0.023257
meadowlark_sync-last_marker,synth_cells,111177
meadowlark_sync-last_marker,timed_endpoints,192580
meadowlark_sync-last_marker,wire_length_um,592100
meadowlark_sync-pass_hold,bench_latency_cycles,112
meadowlark_sync-pass_hold,bench_samples_per_cycle,8
meadowlark_sync-pass_hold,cell_area_um2,20794.3
meadowlark_sync-pass_hold,core_area_um2,44917
meadowlark_sync-pass_hold,die_area_um2,47181.6
meadowlark_sync-pass_hold,excepted_endpoints,35014
meadowlark_sync-pass_hold,exceptions,23
meadowlark_sync-pass_hold,hold_slack_ns,0.006078
meadowlark_sync-pass_hold,max_delays_ns,11
meadowlark_sync-pass_hold,period_ns,1.1364
meadowlark_sync-pass_hold,power_mw,187.429
meadowlark_sync-pass_hold,setup_slack_ns,0.023259
meadowlark_sync-pass_hold,synth_cells,110800
meadowlark_sync-pass_hold,timed_endpoints,192724
meadowlark_sync-pass_hold,wire_length_um,599820
