name,figure,value
bishamon,bench_insert_interval_cycles,2
bishamon,bench_latency_max_cycles,19
bishamon,bench_probes_per_cycle,4
bishamon,bench_probes_per_cycle_after_stall,4
bishamon,bench_probes_per_cycle_hot_bank,1
bishamon,bench_probes_per_cycle_random,3.236
bishamon,cell_area_um2,2740.43
bishamon,core_area_um2,161350
bishamon,die_area_um2,163038
bishamon,excepted_endpoints,0
bishamon,exceptions,2
bishamon,hold_slack_ns,0.006183
bishamon,period_ns,0.937
bishamon,power_mw,236.911
bishamon,setup_slack_ns,0.019513
bishamon,synth_cells,9912
bishamon,timed_endpoints,18050
bishamon,wire_length_um,409799
bishamon_bank,bench_insert_interval_cycles,2
bishamon_bank,bench_latency_max_cycles,19
bishamon_bank,bench_probes_per_cycle,4
bishamon_bank,bench_probes_per_cycle_after_stall,4
bishamon_bank,bench_probes_per_cycle_hot_bank,1
bishamon_bank,bench_probes_per_cycle_random,3.236
bishamon_bank,cell_area_um2,4953.88
bishamon_bank,core_area_um2,15937.7
bishamon_bank,die_area_um2,16777.5
bishamon_bank,excepted_endpoints,0
bishamon_bank,exceptions,2
bishamon_bank,hold_slack_ns,0.005885
bishamon_bank,period_ns,0.937
bishamon_bank,power_mw,44.5384
bishamon_bank,setup_slack_ns,0.01412
bishamon_bank,synth_cells,24999
bishamon_bank,timed_endpoints,32058
bishamon_bank,wire_length_um,276952
bishamon_frontend,bench_insert_interval_cycles,2
bishamon_frontend,bench_latency_max_cycles,19
bishamon_frontend,bench_probes_per_cycle,4
bishamon_frontend,bench_probes_per_cycle_after_stall,4
bishamon_frontend,bench_probes_per_cycle_hot_bank,1
bishamon_frontend,bench_probes_per_cycle_random,3.236
bishamon_frontend,cell_area_um2,6662.16
bishamon_frontend,core_area_um2,12384.4
bishamon_frontend,die_area_um2,13097.3
bishamon_frontend,excepted_endpoints,0
bishamon_frontend,exceptions,2
bishamon_frontend,hold_slack_ns,0.006947
bishamon_frontend,period_ns,0.937
bishamon_frontend,power_mw,47.497
bishamon_frontend,setup_slack_ns,0.002719
bishamon_frontend,synth_cells,29320
bishamon_frontend,timed_endpoints,47096
bishamon_frontend,wire_length_um,366165
