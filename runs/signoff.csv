name,figure,value
avs_fmc,bench_hit_mb_cycles,229
avs_fmc,bench_mb_cycles,251
avs_fmc,cell_area_um2,1.32309e+06
avs_fmc,core_area_um2,3.42196e+06
avs_fmc,die_area_um2,3.50883e+06
avs_fmc,excepted_endpoints,2190
avs_fmc,exceptions,16
avs_fmc,hold_slack_ns,-0.339356
avs_fmc,max_delays_ns,12
avs_fmc,period_ns,8.47
avs_fmc,power_mw,75.7083
avs_fmc,setup_slack_ns,0.131837
avs_fmc,synth_cells,58008
avs_fmc,timed_endpoints,46150
avs_fmc,wire_length_um,3.91811e+06
