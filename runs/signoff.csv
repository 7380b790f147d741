name,figure,value
neston_iqc,bench_bins_per_cycle,16
neston_iqc,bench_latency_cycles,48
neston_iqc,bench_update_blocks,2
neston_iqc,cell_area_um2,15299.8
neston_iqc,core_area_um2,29054.9
neston_iqc,die_area_um2,29840.4
neston_iqc,excepted_endpoints,1990
neston_iqc,exceptions,9
neston_iqc,hold_slack_ns,0.006526
neston_iqc,latency_spread_cycles,0
neston_iqc,max_delays_ns,0.714
neston_iqc,period_ns,0.714
neston_iqc,power_mw,429.078
neston_iqc,setup_slack_ns,0.01064
neston_iqc,synth_cells,87939
neston_iqc,timed_endpoints,71942
neston_iqc,wire_length_um,684391
neston_iqc_eco,bench_bins_per_cycle,16
neston_iqc_eco,bench_latency_cycles,48
neston_iqc_eco,bench_update_blocks,2
neston_iqc_eco,cell_area_um2,15313.9
neston_iqc_eco,core_area_um2,29054.9
neston_iqc_eco,die_area_um2,29840.4
neston_iqc_eco,excepted_endpoints,1990
neston_iqc_eco,exceptions,9
neston_iqc_eco,hold_slack_ns,0.006311
neston_iqc_eco,latency_spread_cycles,0
neston_iqc_eco,max_delays_ns,0.714
neston_iqc_eco,period_ns,0.714
neston_iqc_eco,power_mw,429.129
neston_iqc_eco,setup_slack_ns,0.010396
neston_iqc_eco,synth_cells,88341
neston_iqc_eco,timed_endpoints,72006
neston_iqc_eco,wire_length_um,685953
