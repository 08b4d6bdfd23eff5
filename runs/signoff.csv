name,figure,value
cuttyhunk,bench_catchup_hits_per_cycle,1
cuttyhunk,bench_cycles,16736
cuttyhunk,cell_area_um2,1.38955e+06
cuttyhunk,core_area_um2,4.0082e+06
cuttyhunk,die_area_um2,7.59002e+06
cuttyhunk,excepted_endpoints,30175
cuttyhunk,exceptions,21
cuttyhunk,hold_slack_ns,0.091221
cuttyhunk,max_delays_ns,45
cuttyhunk,period_ns,7.5
cuttyhunk,power_mw,50.4876
cuttyhunk,setup_slack_ns,0.409218
cuttyhunk,synth_cells,46999
cuttyhunk,timed_endpoints,89740
cuttyhunk,wire_length_um,4.28476e+06
