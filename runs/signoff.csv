name,figure,value
cce_partition-base,bench_restore_latency_cycles,11
cce_partition-base,bench_restore_sectors_per_cycle,2
cce_partition-base,bench_save_sectors_per_cycle,2
cce_partition-base,bench_workload_end_ns,2733
cce_partition-base,bench_workload_start_ns,892
cce_partition-base,cell_area_um2,21160.3
cce_partition-base,core_area_um2,52151.2
cce_partition-base,die_area_um2,54151.5
cce_partition-base,hold_slack_ns,0.002282
cce_partition-base,period_ns,0.6667
cce_partition-base,power_mw,109.133
cce_partition-base,setup_slack_ns,-0.017211
cce_partition-base,synth_cells,116310
cce_partition-base,wire_length_um,1.29873e+06
