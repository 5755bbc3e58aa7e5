name,figure,value
bdet,bench_test_cycles,2048
bdet,cell_area_um2,1.88916e+06
bdet,core_area_um2,4.63243e+06
bdet,die_area_um2,4.82314e+06
bdet,excepted_endpoints,128
bdet,exceptions,8
bdet,hold_slack_ns,0.029807
bdet,max_delays_ns,8.47
bdet,period_ns,8.47
bdet,power_mw,34.2162
bdet,setup_slack_ns,0.091703
bdet,synth_cells,203067
bdet,timed_endpoints,83625
bdet,wire_length_um,8.08233e+06
