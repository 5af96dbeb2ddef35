name,figure,value
attribute_bank,bench_fetch_latency_cycles,6
attribute_bank,bench_fetch_rate_pct,100
attribute_bank,bench_march_cycles,2597
attribute_bank,bench_prim_rate_pct,99
attribute_bank,bench_register_access_cycles,5
attribute_bank,bench_write_rate_pct,99
attribute_bank,cell_area_um2,4964.69
attribute_bank,core_area_um2,19380
attribute_bank,die_area_um2,19989.4
attribute_bank,excepted_endpoints,0
attribute_bank,exceptions,8
attribute_bank,hold_slack_ns,0.004188
attribute_bank,period_ns,0.8888
attribute_bank,power_mw,36.3175
attribute_bank,setup_slack_ns,0.003675
attribute_bank,synth_cells,24696
attribute_bank,timed_endpoints,36539
attribute_bank,wire_length_um,371045
phonolite_mac,bench_fetch_latency_cycles,6
phonolite_mac,bench_fetch_rate_pct,100
phonolite_mac,bench_march_cycles,2597
phonolite_mac,bench_prim_rate_pct,99
phonolite_mac,bench_register_access_cycles,5
phonolite_mac,bench_write_rate_pct,99
phonolite_mac,cell_area_um2,4197.16
phonolite_mac,core_area_um2,103554
phonolite_mac,die_area_um2,103554
phonolite_mac,excepted_endpoints,190
phonolite_mac,exceptions,29
phonolite_mac,hold_slack_ns,0.006511
phonolite_mac,max_delays_ns,5.7776
phonolite_mac,period_ns,0.8888
phonolite_mac,power_mw,193.11
phonolite_mac,setup_slack_ns,0.005697
phonolite_mac,synth_cells,23893
phonolite_mac,timed_endpoints,31000
phonolite_mac,wire_length_um,425318
