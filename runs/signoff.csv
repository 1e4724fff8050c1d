name,figure,value
hix_bank,bench_bist_cycles,2568
hix_bank,bench_cycles,9991
hix_bank,bench_hit_fraction_pct,88
hix_bank,bench_lookups_per_kcycle,990
hix_bank,bench_result_latency_max,199
hix_bank,bench_result_latency_mean,62
hix_bank,bench_result_latency_min,38
hix_bank,cell_area_um2,2375.52
hix_bank,core_area_um2,21073.3
hix_bank,die_area_um2,22120.3
hix_bank,excepted_endpoints,0
hix_bank,exceptions,5
hix_bank,hold_slack_ns,0.011116
hix_bank,period_ns,0.9
hix_bank,power_mw,60.6377
hix_bank,setup_slack_ns,0.034219
hix_bank,synth_cells,11380
hix_bank,timed_endpoints,24105
hix_bank,wire_length_um,243180
hix_bank_1g25,bench_bist_cycles,2568
hix_bank_1g25,bench_cycles,10010
hix_bank_1g25,bench_hit_fraction_pct,87
hix_bank_1g25,bench_lookups_per_kcycle,991
hix_bank_1g25,bench_result_latency_max,207
hix_bank_1g25,bench_result_latency_mean,62
hix_bank_1g25,bench_result_latency_min,38
hix_bank_1g25,cell_area_um2,2465.36
hix_bank_1g25,core_area_um2,21073.3
hix_bank_1g25,die_area_um2,22120.3
hix_bank_1g25,excepted_endpoints,0
hix_bank_1g25,exceptions,5
hix_bank_1g25,hold_slack_ns,0.010231
hix_bank_1g25,period_ns,0.8
hix_bank_1g25,power_mw,63.8987
hix_bank_1g25,setup_slack_ns,0.029727
hix_bank_1g25,synth_cells,11565
hix_bank_1g25,timed_endpoints,24105
hix_bank_1g25,wire_length_um,244096
hix_top,bench_bist_cycles,2568
hix_top,bench_cycles,9991
hix_top,bench_hit_fraction_pct,88
hix_top,bench_lookups_per_kcycle,990
hix_top,bench_result_latency_max,199
hix_top,bench_result_latency_mean,62
hix_top,bench_result_latency_min,38
hix_top,cell_area_um2,17469.3
hix_top,core_area_um2,125561
hix_top,die_area_um2,125561
hix_top,excepted_endpoints,317
hix_top,exceptions,12
hix_top,hold_slack_ns,0.008218
hix_top,max_delays_ns,0.9
hix_top,period_ns,0.9
hix_top,power_mw,322.747
hix_top,setup_slack_ns,0.016261
hix_top,synth_cells,89269
hix_top,timed_endpoints,160202
hix_top,wire_length_um,844095
hix_top_1g25,bench_bist_cycles,2568
hix_top_1g25,bench_cycles,10010
hix_top_1g25,bench_hit_fraction_pct,87
hix_top_1g25,bench_lookups_per_kcycle,991
hix_top_1g25,bench_result_latency_max,207
hix_top_1g25,bench_result_latency_mean,62
hix_top_1g25,bench_result_latency_min,38
hix_top_1g25,cell_area_um2,18245.8
hix_top_1g25,core_area_um2,125561
hix_top_1g25,die_area_um2,125561
hix_top_1g25,excepted_endpoints,812
hix_top_1g25,exceptions,13
hix_top_1g25,hold_slack_ns,0.004826
hix_top_1g25,max_delays_ns,0.8
hix_top_1g25,period_ns,0.8
hix_top_1g25,power_mw,346.36
hix_top_1g25,setup_slack_ns,0.003838
hix_top_1g25,synth_cells,90856
hix_top_1g25,timed_endpoints,160255
hix_top_1g25,wire_length_um,914129
hix_top_eco1,bench_bist_cycles,2568
hix_top_eco1,bench_cycles,9991
hix_top_eco1,bench_hit_fraction_pct,88
hix_top_eco1,bench_lookups_per_kcycle,990
hix_top_eco1,bench_result_latency_max,199
hix_top_eco1,bench_result_latency_mean,62
hix_top_eco1,bench_result_latency_min,38
hix_top_eco1,cell_area_um2,17478.2
hix_top_eco1,core_area_um2,125561
hix_top_eco1,die_area_um2,125561
hix_top_eco1,excepted_endpoints,812
hix_top_eco1,exceptions,13
hix_top_eco1,hold_slack_ns,0.008217
hix_top_eco1,max_delays_ns,0.9
hix_top_eco1,period_ns,0.9
hix_top_eco1,power_mw,322.754
hix_top_eco1,setup_slack_ns,0.016261
hix_top_eco1,synth_cells,89469
hix_top_eco1,timed_endpoints,160202
hix_top_eco1,wire_length_um,847050
hix_top_eco2,bench_bist_cycles,2568
hix_top_eco2,bench_cycles,10029
hix_top_eco2,bench_hit_fraction_pct,88
hix_top_eco2,bench_lookups_per_kcycle,988
hix_top_eco2,bench_result_latency_max,176
hix_top_eco2,bench_result_latency_mean,62
hix_top_eco2,bench_result_latency_min,38
hix_top_eco2,cell_area_um2,17532.7
hix_top_eco2,core_area_um2,125561
hix_top_eco2,die_area_um2,125561
hix_top_eco2,excepted_endpoints,812
hix_top_eco2,exceptions,13
hix_top_eco2,hold_slack_ns,0.006083
hix_top_eco2,max_delays_ns,0.9
hix_top_eco2,period_ns,0.9
hix_top_eco2,power_mw,322.962
hix_top_eco2,setup_slack_ns,0.016263
hix_top_eco2,synth_cells,89618
hix_top_eco2,timed_endpoints,160255
hix_top_eco2,wire_length_um,896149
