name,figure,value
hmt,bench_commit_wait_cycles,74
hmt,bench_cycles,4241
hmt,bench_decision_latency_cycles,5
hmt,bench_drain_cycles_per_page,128
hmt,bench_idle_end_ns,4306
hmt,bench_idle_start_ns,3862
hmt,bench_lookups_per_kcycle,4000
hmt,bench_sample_drop_permille,20
hmt,bench_steady_end_ns,3059
hmt,bench_steady_start_ns,837
hmt,cell_area_um2,13546.2
hmt,core_area_um2,43677
hmt,die_area_um2,44603.1
hmt,excepted_endpoints,664
hmt,exceptions,14
hmt,hold_slack_ns,0.007692
hmt,max_delays_ns,2.111
hmt,period_ns,1.111
hmt,power_mw,110.919
hmt,setup_slack_ns,0.005982
hmt,synth_cells,69653
hmt,timed_endpoints,69084
hmt,wire_length_um,956976
