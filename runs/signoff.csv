name,figure,value
hpv,bench_band_cycles,2049
hpv,cell_area_um2,877558
hpv,core_area_um2,8.93897e+06
hpv,die_area_um2,9.06676e+06
hpv,excepted_endpoints,9944
hpv,exceptions,10
hpv,hold_slack_ns,0.138421
hpv,max_delays_ns,12.2
hpv,period_ns,12.2
hpv,power_mw,163.161
hpv,setup_slack_ns,0.289171
hpv,synth_cells,51548
hpv,timed_endpoints,59574
hpv,wire_length_um,4.60068e+06
