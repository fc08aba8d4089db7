name,figure,value
hpv,bench_band_cycles,2049
hpv,cell_area_um2,833506
hpv,core_area_um2,8.93897e+06
hpv,die_area_um2,9.06676e+06
hpv,excepted_endpoints,10216
hpv,exceptions,13
hpv,hold_slack_ns,0.131491
hpv,max_delays_ns,12.2
hpv,period_ns,12.2
hpv,power_mw,138.054
hpv,setup_slack_ns,0.407599
hpv,synth_cells,48457
hpv,timed_endpoints,60440
hpv,wire_length_um,3.59426e+06
hpv_90,bench_band_cycles,2049
hpv_90,cell_area_um2,843737
hpv_90,core_area_um2,8.93897e+06
hpv_90,die_area_um2,9.06676e+06
hpv_90,excepted_endpoints,10212
hpv_90,exceptions,12
hpv_90,hold_slack_ns,0.11885
hpv_90,max_delays_ns,11.1
hpv_90,metal_only_cells,0
hpv_90,period_ns,11.1
hpv_90,power_mw,144.697
hpv_90,setup_slack_ns,0.29921
hpv_90,synth_cells,50677
hpv_90,timed_endpoints,61128
hpv_90,wire_length_um,3.6859e+06
hpv_90_fix,bench_band_cycles,2049
hpv_90_fix,cell_area_um2,843737
hpv_90_fix,core_area_um2,8.93897e+06
hpv_90_fix,die_area_um2,9.06676e+06
hpv_90_fix,excepted_endpoints,10206
hpv_90_fix,exceptions,13
hpv_90_fix,hold_slack_ns,0.11871
hpv_90_fix,max_delays_ns,11.1
hpv_90_fix,period_ns,11.1
hpv_90_fix,power_mw,144.693
hpv_90_fix,setup_slack_ns,0.298694
hpv_90_fix,synth_cells,50507
hpv_90_fix,timed_endpoints,61122
hpv_90_fix,wire_length_um,3.6815e+06
hpv_eco,bench_band_cycles,2049
hpv_eco,cell_area_um2,803332
hpv_eco,core_area_um2,8.93897e+06
hpv_eco,die_area_um2,9.06676e+06
hpv_eco,excepted_endpoints,10212
hpv_eco,exceptions,12
hpv_eco,hold_slack_ns,0.13171
hpv_eco,late_change_cells,43
hpv_eco,max_delays_ns,12.2
hpv_eco,period_ns,12.2
hpv_eco,power_mw,136.257
hpv_eco,setup_slack_ns,0.751354
hpv_eco,synth_cells,48591
hpv_eco,timed_endpoints,61128
hpv_eco,wire_length_um,3.6463e+06
hpv_fix,bench_band_cycles,2049
hpv_fix,cell_area_um2,803043
hpv_fix,core_area_um2,8.93897e+06
hpv_fix,die_area_um2,9.06676e+06
hpv_fix,excepted_endpoints,10206
hpv_fix,exceptions,13
hpv_fix,hold_slack_ns,0.131645
hpv_fix,max_delays_ns,12.2
hpv_fix,period_ns,12.2
hpv_fix,power_mw,136.255
hpv_fix,setup_slack_ns,0.751523
hpv_fix,synth_cells,48573
hpv_fix,timed_endpoints,61122
hpv_fix,wire_length_um,3.6418e+06
