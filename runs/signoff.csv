name,figure,value
bdet,bench_test_cycles,2048
bdet,cell_area_um2,1.822e+06
bdet,core_area_um2,4.63243e+06
bdet,die_area_um2,4.82314e+06
bdet,excepted_endpoints,491
bdet,exceptions,8
bdet,hold_slack_ns,-0.052039
bdet,max_delays_ns,8.47
bdet,period_ns,8.47
bdet,power_mw,35.3595
bdet,setup_slack_ns,-1.31517
bdet,synth_cells,195033
bdet,timed_endpoints,81475
bdet,wire_length_um,8.57665e+06
