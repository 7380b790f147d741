name,figure,value
neston_iqc,bench_bins_per_cycle,16
neston_iqc,bench_latency_cycles,48
neston_iqc,bench_update_blocks,2
neston_iqc,cell_area_um2,15879.9
neston_iqc,core_area_um2,29054.9
neston_iqc,die_area_um2,29840.4
neston_iqc,excepted_endpoints,51918
neston_iqc,exceptions,11
neston_iqc,hold_slack_ns,0.003058
neston_iqc,latency_spread_cycles,0
neston_iqc,max_delays_ns,10.714
neston_iqc,period_ns,0.714
neston_iqc,power_mw,428.441
neston_iqc,setup_slack_ns,0.035225
neston_iqc,synth_cells,90902
neston_iqc,timed_endpoints,89418
neston_iqc,wire_length_um,706492
neston_iqc_1500,bench_bins_per_cycle,16
neston_iqc_1500,bench_latency_cycles,48
neston_iqc_1500,bench_update_blocks,2
neston_iqc_1500,cell_area_um2,15879.9
neston_iqc_1500,core_area_um2,29054.9
neston_iqc_1500,die_area_um2,29840.4
neston_iqc_1500,excepted_endpoints,51918
neston_iqc_1500,exceptions,11
neston_iqc_1500,hold_slack_ns,0.003058
neston_iqc_1500,latency_spread_cycles,0
neston_iqc_1500,max_delays_ns,10.666
neston_iqc_1500,period_ns,0.666
neston_iqc_1500,power_mw,458.188
neston_iqc_1500,setup_slack_ns,0.018225
neston_iqc_1500,synth_cells,90902
neston_iqc_1500,timed_endpoints,89418
neston_iqc_1500,wire_length_um,706492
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
neston_iqc_fix,bench_bins_per_cycle,16
neston_iqc_fix,bench_latency_cycles,48
neston_iqc_fix,bench_update_blocks,2
neston_iqc_fix,cell_area_um2,15879.9
neston_iqc_fix,core_area_um2,29054.9
neston_iqc_fix,die_area_um2,29840.4
neston_iqc_fix,excepted_endpoints,51918
neston_iqc_fix,exceptions,11
neston_iqc_fix,hold_slack_ns,0.003058
neston_iqc_fix,latency_spread_cycles,0
neston_iqc_fix,max_delays_ns,10.714
neston_iqc_fix,period_ns,0.714
neston_iqc_fix,power_mw,428.445
neston_iqc_fix,setup_slack_ns,0.034453
neston_iqc_fix,synth_cells,90979
neston_iqc_fix,timed_endpoints,89434
neston_iqc_fix,wire_length_um,706932
neston_iqc_fix_1500,bench_bins_per_cycle,16
neston_iqc_fix_1500,bench_latency_cycles,48
neston_iqc_fix_1500,bench_update_blocks,2
neston_iqc_fix_1500,cell_area_um2,15879.9
neston_iqc_fix_1500,core_area_um2,29054.9
neston_iqc_fix_1500,die_area_um2,29840.4
neston_iqc_fix_1500,excepted_endpoints,51918
neston_iqc_fix_1500,exceptions,11
neston_iqc_fix_1500,hold_slack_ns,0.003058
neston_iqc_fix_1500,latency_spread_cycles,0
neston_iqc_fix_1500,max_delays_ns,10.666
neston_iqc_fix_1500,period_ns,0.666
neston_iqc_fix_1500,power_mw,458.193
neston_iqc_fix_1500,setup_slack_ns,0.01738
neston_iqc_fix_1500,synth_cells,90979
neston_iqc_fix_1500,timed_endpoints,89434
neston_iqc_fix_1500,wire_length_um,706932
neston_iqc_l4,bench_bins_per_cycle,16
neston_iqc_l4,bench_latency_cycles,48
neston_iqc_l4,bench_update_blocks,2
neston_iqc_l4,cell_area_um2,13826.4
neston_iqc_l4,core_area_um2,24918.6
neston_iqc_l4,die_area_um2,25619.2
neston_iqc_l4,excepted_endpoints,47712
neston_iqc_l4,exceptions,11
neston_iqc_l4,hold_slack_ns,0.007478
neston_iqc_l4,latency_spread_cycles,0
neston_iqc_l4,max_delays_ns,10.714
neston_iqc_l4,period_ns,0.714
neston_iqc_l4,power_mw,368.395
neston_iqc_l4,setup_slack_ns,0.012973
neston_iqc_l4,synth_cells,75358
neston_iqc_l4,timed_endpoints,82504
neston_iqc_l4,wire_length_um,676981
