name,figure,value
hix_bank,bench_bist_cycles,2568
hix_bank,bench_cycles,10562
hix_bank,bench_hit_fraction_pct,88
hix_bank,bench_lookups_per_kcycle,926
hix_bank,bench_result_latency_max,348
hix_bank,bench_result_latency_mean,66
hix_bank,bench_result_latency_min,38
hix_bank,cell_area_um2,2375.52
hix_bank,core_area_um2,21073.3
hix_bank,die_area_um2,22120.3
hix_bank,excepted_endpoints,0
hix_bank,exceptions,5
hix_bank,hold_slack_ns,0.011116
hix_bank,period_ns,0.9
hix_bank,power_mw,60.4061
hix_bank,setup_slack_ns,0.034219
hix_bank,synth_cells,11380
hix_bank,timed_endpoints,24105
hix_bank,wire_length_um,243180
