name,figure,value
cuttyhunk,bench_catchup_hits_per_cycle,1
cuttyhunk,bench_cycles,16736
cuttyhunk,cell_area_um2,1.42036e+06
cuttyhunk,core_area_um2,4.0082e+06
cuttyhunk,die_area_um2,7.59002e+06
cuttyhunk,excepted_endpoints,30989
cuttyhunk,exceptions,21
cuttyhunk,hold_slack_ns,0.083535
cuttyhunk,max_delays_ns,45
cuttyhunk,period_ns,7.5
cuttyhunk,power_mw,40.8264
cuttyhunk,setup_slack_ns,0.426744
cuttyhunk,synth_cells,48908
cuttyhunk,timed_endpoints,92334
cuttyhunk,wire_length_um,3.93073e+06
cuttyhunk-eco,bench_catchup_hits_per_cycle,1
cuttyhunk-eco,bench_cycles,16736
cuttyhunk-eco,cell_area_um2,1.38955e+06
cuttyhunk-eco,core_area_um2,4.0082e+06
cuttyhunk-eco,die_area_um2,7.59002e+06
cuttyhunk-eco,excepted_endpoints,30175
cuttyhunk-eco,exceptions,21
cuttyhunk-eco,hold_slack_ns,0.091221
cuttyhunk-eco,max_delays_ns,45
cuttyhunk-eco,period_ns,7.5
cuttyhunk-eco,power_mw,50.4764
cuttyhunk-eco,setup_slack_ns,0.189268
cuttyhunk-eco,synth_cells,47564
cuttyhunk-eco,timed_endpoints,89770
cuttyhunk-eco,wire_length_um,4.29134e+06
