name,figure,value
bdet,bench_test_cycles,2048
bdet,cell_area_um2,1.84624e+06
bdet,core_area_um2,4.62981e+06
bdet,die_area_um2,4.82046e+06
bdet,excepted_endpoints,491
bdet,exceptions,8
bdet,hold_slack_ns,-0.029268
bdet,max_delays_ns,8.47
bdet,period_ns,8.47
bdet,power_mw,36.0089
bdet,setup_slack_ns,-0.71417
bdet,synth_cells,193730
bdet,timed_endpoints,81481
bdet,wire_length_um,8.62505e+06
