name,figure,value
cce_partition-base,bench_restore_latency_cycles,11
cce_partition-base,bench_restore_sectors_per_cycle,2
cce_partition-base,bench_save_sectors_per_cycle,2
cce_partition-base,bench_workload_end_ns,2733
cce_partition-base,bench_workload_start_ns,892
cce_partition-base,cell_area_um2,20902.3
cce_partition-base,core_area_um2,52151.2
cce_partition-base,die_area_um2,54151.5
cce_partition-base,excepted_endpoints,0
cce_partition-base,exceptions,4
cce_partition-base,hold_slack_ns,0.009556
cce_partition-base,period_ns,0.6667
cce_partition-base,power_mw,116.777
cce_partition-base,setup_slack_ns,0.006505
cce_partition-base,synth_cells,119242
cce_partition-base,timed_endpoints,102560
cce_partition-base,wire_length_um,1.31275e+06
cce_partition-eco,bench_restore_latency_cycles,11
cce_partition-eco,bench_restore_sectors_per_cycle,2
cce_partition-eco,bench_save_sectors_per_cycle,2
cce_partition-eco,bench_workload_end_ns,2733
cce_partition-eco,bench_workload_start_ns,892
cce_partition-eco,cell_area_um2,20927.1
cce_partition-eco,core_area_um2,52151.2
cce_partition-eco,die_area_um2,54151.5
cce_partition-eco,excepted_endpoints,0
cce_partition-eco,exceptions,4
cce_partition-eco,hold_slack_ns,0.009348
cce_partition-eco,period_ns,0.6667
cce_partition-eco,power_mw,116.823
cce_partition-eco,setup_slack_ns,0.007387
cce_partition-eco,synth_cells,115721
cce_partition-eco,timed_endpoints,102628
cce_partition-eco,wire_length_um,1.31809e+06
