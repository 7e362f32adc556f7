name,figure,value
avs_fmc,bench_hit_mb_cycles,229
avs_fmc,bench_mb_cycles,251
avs_fmc,bench_mb_cycles_b,328
avs_fmc,bench_mb_cycles_p,175
avs_fmc,cell_area_um2,1.35814e+06
avs_fmc,core_area_um2,3.42196e+06
avs_fmc,die_area_um2,3.50809e+06
avs_fmc,excepted_endpoints,2252
avs_fmc,exceptions,16
avs_fmc,hold_slack_ns,0.031759
avs_fmc,max_delays_ns,12
avs_fmc,period_ns,8.47
avs_fmc,power_mw,77.3973
avs_fmc,setup_slack_ns,0.309319
avs_fmc,synth_cells,59144
avs_fmc,timed_endpoints,47419
avs_fmc,wire_length_um,4.08888e+06
avs_fmc_eco,bench_hit_mb_cycles,229
avs_fmc_eco,bench_mb_cycles,251
avs_fmc_eco,bench_mb_cycles_b,328
avs_fmc_eco,bench_mb_cycles_p,175
avs_fmc_eco,cell_area_um2,1.35944e+06
avs_fmc_eco,core_area_um2,3.42196e+06
avs_fmc_eco,die_area_um2,3.50809e+06
avs_fmc_eco,excepted_endpoints,2252
avs_fmc_eco,exceptions,16
avs_fmc_eco,hold_slack_ns,0.018438
avs_fmc_eco,max_delays_ns,12
avs_fmc_eco,period_ns,8.47
avs_fmc_eco,power_mw,79.0278
avs_fmc_eco,setup_slack_ns,0.116234
avs_fmc_eco,synth_cells,59144
avs_fmc_eco,timed_endpoints,47419
avs_fmc_eco,wire_length_um,4.10881e+06
