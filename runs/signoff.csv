name,figure,value
pr_bank,bench_hits_per_cycle,1
pr_bank,bench_latency_cycles,13
pr_bank,bench_workload_end_ns,10185.4
pr_bank,bench_workload_start_ns,7500
pr_bank,cell_area_um2,4490.68
pr_bank,core_area_um2,31466.7
pr_bank,die_area_um2,32256
pr_bank,excepted_endpoints,0
pr_bank,exceptions,2
pr_bank,hold_slack_ns,0.011058
pr_bank,period_ns,0.888888
pr_bank,power_mw,125.889
pr_bank,setup_slack_ns,0.020368
pr_bank,synth_cells,24764
pr_bank,timed_endpoints,20334
pr_bank,wire_length_um,241068
pr_bank_eco,bench_hits_per_cycle,1
pr_bank_eco,bench_latency_cycles,13
pr_bank_eco,bench_workload_end_ns,10185.4
pr_bank_eco,bench_workload_start_ns,7500
pr_bank_eco,cell_area_um2,4500.7
pr_bank_eco,core_area_um2,31466.7
pr_bank_eco,die_area_um2,32256
pr_bank_eco,excepted_endpoints,0
pr_bank_eco,exceptions,2
pr_bank_eco,hold_slack_ns,0.010852
pr_bank_eco,period_ns,0.888888
pr_bank_eco,power_mw,125.944
pr_bank_eco,setup_slack_ns,0.020568
pr_bank_eco,synth_cells,25733
pr_bank_eco,timed_endpoints,20342
pr_bank_eco,wire_length_um,256842
pr_engine,bench_hits_per_cycle,1
pr_engine,bench_latency_cycles,13
pr_engine,bench_workload_end_ns,10185.4
pr_engine,bench_workload_start_ns,7500
pr_engine,cell_area_um2,4024.36
pr_engine,core_area_um2,329026
pr_engine,die_area_um2,331848
pr_engine,excepted_endpoints,0
pr_engine,exceptions,2
pr_engine,hold_slack_ns,0.004308
pr_engine,period_ns,0.888888
pr_engine,power_mw,1013.04
pr_engine,setup_slack_ns,0.00504
pr_engine,synth_cells,14730
pr_engine,timed_endpoints,18814
pr_engine,wire_length_um,391097
pr_engine_eco,bench_hits_per_cycle,1
pr_engine_eco,bench_latency_cycles,13
pr_engine_eco,bench_workload_end_ns,10185.4
pr_engine_eco,bench_workload_start_ns,7500
pr_engine_eco,cell_area_um2,4024.36
pr_engine_eco,core_area_um2,329026
pr_engine_eco,die_area_um2,331848
pr_engine_eco,excepted_endpoints,0
pr_engine_eco,exceptions,2
pr_engine_eco,hold_slack_ns,0.004308
pr_engine_eco,period_ns,0.888888
pr_engine_eco,power_mw,1013.48
pr_engine_eco,setup_slack_ns,0.00504
pr_engine_eco,synth_cells,14730
pr_engine_eco,timed_endpoints,18814
pr_engine_eco,wire_length_um,391097
