name,figure,value
pdc,bench_cand_latency_cycles,9
pdc,bench_region_cycles,227
pdc,bench_workload_end_ns,620625
pdc,bench_workload_start_ns,41275
pdc,cell_area_um2,644580
pdc,core_area_um2,2.56215e+06
pdc,die_area_um2,2.59789e+06
pdc,excepted_endpoints,436
pdc,exceptions,19
pdc,hold_slack_ns,0.104915
pdc,max_delays_ns,7.5
pdc,period_ns,7.5
pdc,power_mw,47.9476
pdc,setup_slack_ns,1.19059
pdc,synth_cells,31188
pdc,timed_endpoints,47572
pdc,wire_length_um,3.21875e+06
pdc160,bench_cand_latency_cycles,9
pdc160,bench_region_cycles,226
pdc160,bench_workload_end_ns,517240
pdc160,bench_workload_start_ns,34565
pdc160,cell_area_um2,644580
pdc160,core_area_um2,2.56215e+06
pdc160,die_area_um2,2.59789e+06
pdc160,excepted_endpoints,436
pdc160,exceptions,19
pdc160,hold_slack_ns,0.104915
pdc160,max_delays_ns,6.25
pdc160,period_ns,6.25
pdc160,power_mw,57.4151
pdc160,setup_slack_ns,0.148152
pdc160,synth_cells,31188
pdc160,timed_endpoints,47572
pdc160,wire_length_um,3.21875e+06
pdc160_mbist,bench_cand_latency_cycles,9
pdc160_mbist,bench_region_cycles,226
pdc160_mbist,bench_workload_end_ns,517240
pdc160_mbist,bench_workload_start_ns,34565
pdc160_mbist,cell_area_um2,644580
pdc160_mbist,core_area_um2,2.56215e+06
pdc160_mbist,die_area_um2,2.59789e+06
pdc160_mbist,excepted_endpoints,436
pdc160_mbist,exceptions,19
pdc160_mbist,hold_slack_ns,0.104915
pdc160_mbist,max_delays_ns,6.25
pdc160_mbist,period_ns,6.25
pdc160_mbist,power_mw,49.4324
pdc160_mbist,setup_slack_ns,0.148152
pdc160_mbist,synth_cells,31188
pdc160_mbist,timed_endpoints,47572
pdc160_mbist,wire_length_um,3.21875e+06
pdc_eco1,bench_cand_latency_cycles,9
pdc_eco1,bench_region_cycles,227
pdc_eco1,bench_workload_end_ns,620625
pdc_eco1,bench_workload_start_ns,41275
pdc_eco1,cell_area_um2,636889
pdc_eco1,core_area_um2,3.03788e+06
pdc_eco1,die_area_um2,3.06517e+06
pdc_eco1,excepted_endpoints,432
pdc_eco1,exceptions,17
pdc_eco1,hold_slack_ns,0.125605
pdc_eco1,max_delays_ns,7.5
pdc_eco1,period_ns,7.5
pdc_eco1,power_mw,54.781
pdc_eco1,setup_slack_ns,0.790066
pdc_eco1,synth_cells,30786
pdc_eco1,timed_endpoints,36547
pdc_eco1,wire_length_um,3.39836e+06
pdc_mbist,bench_cand_latency_cycles,9
pdc_mbist,bench_region_cycles,227
pdc_mbist,bench_workload_end_ns,620625
pdc_mbist,bench_workload_start_ns,41275
pdc_mbist,cell_area_um2,644580
pdc_mbist,core_area_um2,2.56215e+06
pdc_mbist,die_area_um2,2.59789e+06
pdc_mbist,excepted_endpoints,436
pdc_mbist,exceptions,19
pdc_mbist,hold_slack_ns,0.104915
pdc_mbist,max_delays_ns,7.5
pdc_mbist,period_ns,7.5
pdc_mbist,power_mw,41.2562
pdc_mbist,setup_slack_ns,1.19059
pdc_mbist,synth_cells,31188
pdc_mbist,timed_endpoints,47572
pdc_mbist,wire_length_um,3.21875e+06
