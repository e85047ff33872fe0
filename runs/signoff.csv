name,figure,value
spm,bench_cycles,3746
spm,bench_hotbank_stall_rate,0.8515
spm,bench_shift_end_ns,24651
spm,bench_shift_start_ns,4611
spm,bench_spread_accesses_per_cycle,8
spm,bench_workload_accesses_per_cycle,6.144
spm,bench_workload_end_ns,30788
spm,bench_workload_stall_rate,0.1463
spm,bench_workload_start_ns,4700
spm,cell_area_um2,1.11245e+06
spm,core_area_um2,9.32644e+06
spm,die_area_um2,9.46841e+06
spm,excepted_endpoints,588
spm,exceptions,21
spm,hold_slack_ns,0.068205
spm,max_delays_ns,8.695
spm,period_ns,8.695
spm,power_mw,157.506
spm,setup_slack_ns,0.273312
spm,synth_cells,34909
spm,timed_endpoints,76023
spm,wire_length_um,6.0805e+06
spm_group,bench_cycles,3746
spm_group,bench_hotbank_stall_rate,0.8515
spm_group,bench_shift_end_ns,24651
spm_group,bench_shift_start_ns,4611
spm_group,bench_spread_accesses_per_cycle,8
spm_group,bench_workload_accesses_per_cycle,6.144
spm_group,bench_workload_end_ns,30788
spm_group,bench_workload_stall_rate,0.1463
spm_group,bench_workload_start_ns,4700
spm_group,cell_area_um2,465265
spm_group,core_area_um2,1.03042e+06
spm_group,die_area_um2,1.044e+06
spm_group,excepted_endpoints,0
spm_group,exceptions,9
spm_group,hold_slack_ns,0.000806
spm_group,period_ns,8.695
spm_group,power_mw,17.2296
spm_group,setup_slack_ns,0.143899
spm_group,synth_cells,12477
spm_group,timed_endpoints,36943
spm_group,wire_length_um,1.65652e+06
