name,figure,value
hpv,bench_band_cycles,2049
hpv,cell_area_um2,832018
hpv,core_area_um2,8.93897e+06
hpv,die_area_um2,9.06676e+06
hpv,excepted_endpoints,10216
hpv,exceptions,13
hpv,hold_slack_ns,0.128118
hpv,max_delays_ns,12.2
hpv,period_ns,12.2
hpv,power_mw,163.547
hpv,setup_slack_ns,0.507516
hpv,synth_cells,52295
hpv,timed_endpoints,60366
hpv,wire_length_um,3.70946e+06
hpv_eco,bench_band_cycles,2049
hpv_eco,cell_area_um2,832289
hpv_eco,core_area_um2,8.93897e+06
hpv_eco,die_area_um2,9.06676e+06
hpv_eco,excepted_endpoints,10222
hpv_eco,exceptions,12
hpv_eco,hold_slack_ns,0.128118
hpv_eco,late_change_cells,34
hpv_eco,max_delays_ns,12.2
hpv_eco,period_ns,12.2
hpv_eco,power_mw,163.549
hpv_eco,setup_slack_ns,0.507903
hpv_eco,synth_cells,51800
hpv_eco,timed_endpoints,60372
hpv_eco,wire_length_um,3.71332e+06
