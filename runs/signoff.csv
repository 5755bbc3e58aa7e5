name,figure,value
bdet,bench_test_cycles,2048
bdet,cell_area_um2,1.89738e+06
bdet,core_area_um2,4.63243e+06
bdet,die_area_um2,4.82314e+06
bdet,excepted_endpoints,128
bdet,exceptions,8
bdet,hold_slack_ns,0.031259
bdet,max_delays_ns,8.47
bdet,period_ns,8.47
bdet,power_mw,34.1652
bdet,setup_slack_ns,0.101039
bdet,synth_cells,203067
bdet,timed_endpoints,83625
bdet,wire_length_um,8.08606e+06
