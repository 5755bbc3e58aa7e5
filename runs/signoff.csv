name,figure,value
bdet,bench_test_cycles,2048
bdet,cell_area_um2,1.85309e+06
bdet,core_area_um2,4.63243e+06
bdet,die_area_um2,4.82314e+06
bdet,excepted_endpoints,493
bdet,exceptions,8
bdet,hold_slack_ns,0.029996
bdet,max_delays_ns,8.47
bdet,period_ns,8.47
bdet,power_mw,35.6794
bdet,setup_slack_ns,0.057025
bdet,synth_cells,197459
bdet,timed_endpoints,82100
bdet,wire_length_um,8.71168e+06
