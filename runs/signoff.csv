name,figure,value
maritime_cmb,bench_cycles_per_sample,4
maritime_cmb,bench_latency_samples,2052
maritime_cmb,bench_latency_spread_samples,0
maritime_cmb,cell_area_um2,1.18626e+06
maritime_cmb,core_area_um2,3.87596e+06
maritime_cmb,die_area_um2,3.96426e+06
maritime_cmb,excepted_endpoints,1554
maritime_cmb,exceptions,18
maritime_cmb,hold_slack_ns,0.053748
maritime_cmb,latency_change_between_runs,0
maritime_cmb,max_delays_ns,8.51
maritime_cmb,multicycles,3
maritime_cmb,period_ns,8.51
maritime_cmb,power_mw,68.2751
maritime_cmb,setup_slack_ns,0.995751
maritime_cmb,synth_cells,37274
maritime_cmb,timed_endpoints,80391
maritime_cmb,wire_length_um,3.15954e+06
maritime_cmb-eco,bench_cycles_per_sample,4
maritime_cmb-eco,bench_latency_samples,2052
maritime_cmb-eco,bench_latency_spread_samples,0
maritime_cmb-eco,cell_area_um2,1.18825e+06
maritime_cmb-eco,core_area_um2,3.87596e+06
maritime_cmb-eco,die_area_um2,3.96426e+06
maritime_cmb-eco,excepted_endpoints,1554
maritime_cmb-eco,exceptions,18
maritime_cmb-eco,hold_slack_ns,0.054125
maritime_cmb-eco,latency_change_between_runs,0
maritime_cmb-eco,max_delays_ns,8.51
maritime_cmb-eco,multicycles,3
maritime_cmb-eco,period_ns,8.51
maritime_cmb-eco,power_mw,68.3136
maritime_cmb-eco,setup_slack_ns,0.989722
maritime_cmb-eco,synth_cells,37140
maritime_cmb-eco,timed_endpoints,80491
maritime_cmb-eco,wire_length_um,3.18819e+06
maritime_cmb-fix,bench_cycles_per_sample,4
maritime_cmb-fix,bench_latency_samples,2052
maritime_cmb-fix,bench_latency_spread_samples,0
maritime_cmb-fix,cell_area_um2,1.21256e+06
maritime_cmb-fix,core_area_um2,3.87596e+06
maritime_cmb-fix,die_area_um2,3.96426e+06
maritime_cmb-fix,excepted_endpoints,1576
maritime_cmb-fix,exceptions,18
maritime_cmb-fix,hold_slack_ns,0.076833
maritime_cmb-fix,latency_change_between_runs,0
maritime_cmb-fix,max_delays_ns,8.51
maritime_cmb-fix,multicycles,3
maritime_cmb-fix,period_ns,8.51
maritime_cmb-fix,power_mw,70.6716
maritime_cmb-fix,setup_slack_ns,0.820158
maritime_cmb-fix,synth_cells,38228
maritime_cmb-fix,timed_endpoints,80629
maritime_cmb-fix,wire_length_um,3.24132e+06
maritime_cmb12,bench_cycles_per_sample,4
maritime_cmb12,bench_latency_samples,2052
maritime_cmb12,bench_latency_spread_samples,0
maritime_cmb12,cell_area_um2,1.31256e+06
maritime_cmb12,core_area_um2,4.36329e+06
maritime_cmb12,die_area_um2,4.45696e+06
maritime_cmb12,excepted_endpoints,1714
maritime_cmb12,exceptions,18
maritime_cmb12,hold_slack_ns,0.059089
maritime_cmb12,latency_change_between_runs,0
maritime_cmb12,max_delays_ns,8.51
maritime_cmb12,multicycles,3
maritime_cmb12,period_ns,8.51
maritime_cmb12,power_mw,78.9489
maritime_cmb12,setup_slack_ns,1.07411
maritime_cmb12,synth_cells,40734
maritime_cmb12,timed_endpoints,88961
maritime_cmb12,wire_length_um,3.64779e+06
maritime_cmb12_135,bench_cycles_per_sample,4
maritime_cmb12_135,bench_latency_samples,2052
maritime_cmb12_135,bench_latency_spread_samples,0
maritime_cmb12_135,cell_area_um2,1.33246e+06
maritime_cmb12_135,core_area_um2,4.36329e+06
maritime_cmb12_135,die_area_um2,4.45696e+06
maritime_cmb12_135,excepted_endpoints,1714
maritime_cmb12_135,exceptions,18
maritime_cmb12_135,hold_slack_ns,0.06566
maritime_cmb12_135,latency_change_between_runs,0
maritime_cmb12_135,max_delays_ns,7.407
maritime_cmb12_135,multicycles,3
maritime_cmb12_135,period_ns,7.407
maritime_cmb12_135,power_mw,90.1043
maritime_cmb12_135,setup_slack_ns,0.082784
maritime_cmb12_135,synth_cells,41363
maritime_cmb12_135,timed_endpoints,88961
maritime_cmb12_135,wire_length_um,3.65644e+06
maritime_cmb12_135-fix,bench_cycles_per_sample,4
maritime_cmb12_135-fix,bench_latency_samples,2052
maritime_cmb12_135-fix,bench_latency_spread_samples,0
maritime_cmb12_135-fix,cell_area_um2,1.33455e+06
maritime_cmb12_135-fix,core_area_um2,4.36329e+06
maritime_cmb12_135-fix,die_area_um2,4.45696e+06
maritime_cmb12_135-fix,excepted_endpoints,1736
maritime_cmb12_135-fix,exceptions,18
maritime_cmb12_135-fix,hold_slack_ns,0.034893
maritime_cmb12_135-fix,latency_change_between_runs,0
maritime_cmb12_135-fix,max_delays_ns,7.407
maritime_cmb12_135-fix,multicycles,3
maritime_cmb12_135-fix,period_ns,7.407
maritime_cmb12_135-fix,power_mw,90.7352
maritime_cmb12_135-fix,setup_slack_ns,0.040091
maritime_cmb12_135-fix,synth_cells,41895
maritime_cmb12_135-fix,timed_endpoints,89117
maritime_cmb12_135-fix,wire_length_um,3.74594e+06
maritime_cmb12_lp,bench_cycles_per_sample,4
maritime_cmb12_lp,bench_latency_samples,2052
maritime_cmb12_lp,bench_latency_spread_samples,0
maritime_cmb12_lp,cell_area_um2,1.36479e+06
maritime_cmb12_lp,core_area_um2,4.36329e+06
maritime_cmb12_lp,die_area_um2,4.45696e+06
maritime_cmb12_lp,excepted_endpoints,1714
maritime_cmb12_lp,exceptions,18
maritime_cmb12_lp,hold_slack_ns,0.070649
maritime_cmb12_lp,latency_change_between_runs,0
maritime_cmb12_lp,max_delays_ns,8.51
maritime_cmb12_lp,multicycles,3
maritime_cmb12_lp,period_ns,8.51
maritime_cmb12_lp,power_mw,63.1069
maritime_cmb12_lp,setup_slack_ns,0.908251
maritime_cmb12_lp,synth_cells,44776
maritime_cmb12_lp,timed_endpoints,88991
maritime_cmb12_lp,wire_length_um,4.2392e+06
maritime_cmb12_sp,bench_cycles_per_sample,4
maritime_cmb12_sp,bench_latency_samples,2052
maritime_cmb12_sp,bench_latency_spread_samples,0
maritime_cmb12_sp,cell_area_um2,1.38878e+06
maritime_cmb12_sp,core_area_um2,4.36329e+06
maritime_cmb12_sp,die_area_um2,4.45696e+06
maritime_cmb12_sp,excepted_endpoints,1714
maritime_cmb12_sp,exceptions,18
maritime_cmb12_sp,hold_slack_ns,0.074825
maritime_cmb12_sp,latency_change_between_runs,0
maritime_cmb12_sp,max_delays_ns,8.51
maritime_cmb12_sp,multicycles,3
maritime_cmb12_sp,period_ns,8.51
maritime_cmb12_sp,power_mw,66.8805
maritime_cmb12_sp,setup_slack_ns,0.919641
maritime_cmb12_sp,synth_cells,44776
maritime_cmb12_sp,timed_endpoints,89191
maritime_cmb12_sp,wire_length_um,4.07574e+06
maritime_cmb12_sp-eco,bench_cycles_per_sample,4
maritime_cmb12_sp-eco,bench_latency_samples,2052
maritime_cmb12_sp-eco,bench_latency_spread_samples,0
maritime_cmb12_sp-eco,cell_area_um2,1.38878e+06
maritime_cmb12_sp-eco,core_area_um2,4.36329e+06
maritime_cmb12_sp-eco,die_area_um2,4.45696e+06
maritime_cmb12_sp-eco,excepted_endpoints,1714
maritime_cmb12_sp-eco,exceptions,18
maritime_cmb12_sp-eco,hold_slack_ns,0.074825
maritime_cmb12_sp-eco,latency_change_between_runs,0
maritime_cmb12_sp-eco,max_delays_ns,8.51
maritime_cmb12_sp-eco,multicycles,3
maritime_cmb12_sp-eco,period_ns,8.51
maritime_cmb12_sp-eco,power_mw,66.8874
maritime_cmb12_sp-eco,setup_slack_ns,0.919657
maritime_cmb12_sp-eco,synth_cells,44250
maritime_cmb12_sp-eco,timed_endpoints,89203
maritime_cmb12_sp-eco,wire_length_um,4.07869e+06
maritime_cmb12_sp-fix,bench_cycles_per_sample,4
maritime_cmb12_sp-fix,bench_latency_samples,2052
maritime_cmb12_sp-fix,bench_latency_spread_samples,0
maritime_cmb12_sp-fix,cell_area_um2,1.38371e+06
maritime_cmb12_sp-fix,core_area_um2,4.36329e+06
maritime_cmb12_sp-fix,die_area_um2,4.45696e+06
maritime_cmb12_sp-fix,excepted_endpoints,1736
maritime_cmb12_sp-fix,exceptions,18
maritime_cmb12_sp-fix,hold_slack_ns,0.089499
maritime_cmb12_sp-fix,latency_change_between_runs,0
maritime_cmb12_sp-fix,max_delays_ns,8.51
maritime_cmb12_sp-fix,multicycles,3
maritime_cmb12_sp-fix,period_ns,8.51
maritime_cmb12_sp-fix,power_mw,66.3502
maritime_cmb12_sp-fix,setup_slack_ns,0.732059
maritime_cmb12_sp-fix,synth_cells,45013
maritime_cmb12_sp-fix,timed_endpoints,89347
maritime_cmb12_sp-fix,wire_length_um,4.09145e+06
