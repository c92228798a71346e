name,figure,value
meadowlark_sync,bench_latency_cycles,111
meadowlark_sync,bench_samples_per_cycle,8
meadowlark_sync,cell_area_um2,20775.3
meadowlark_sync,core_area_um2,44917
meadowlark_sync,die_area_um2,47181.6
meadowlark_sync,excepted_endpoints,34618
meadowlark_sync,exceptions,23
meadowlark_sync,hold_slack_ns,0.006819
meadowlark_sync,max_delays_ns,11
meadowlark_sync,period_ns,1.1364
meadowlark_sync,power_mw,186.632
meadowlark_sync,setup_slack_ns,-0.01723
meadowlark_sync,synth_cells,111091
meadowlark_sync,timed_endpoints,192211
meadowlark_sync,wire_length_um,593355
