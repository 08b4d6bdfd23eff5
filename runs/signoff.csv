name,figure,value
cuttyhunk,bench_catchup_hits_per_cycle,1
cuttyhunk,bench_cycles,16736
cuttyhunk,cell_area_um2,1.4105e+06
cuttyhunk,core_area_um2,4.0082e+06
cuttyhunk,die_area_um2,7.59002e+06
cuttyhunk,excepted_endpoints,30003
cuttyhunk,exceptions,21
cuttyhunk,hold_slack_ns,0.075204
cuttyhunk,max_delays_ns,45
cuttyhunk,period_ns,7.5
cuttyhunk,power_mw,49.8598
cuttyhunk,setup_slack_ns,0.216153
cuttyhunk,synth_cells,47019
cuttyhunk,timed_endpoints,89482
cuttyhunk,wire_length_um,4.29058e+06
cuttyhunk-eco,bench_catchup_hits_per_cycle,1
cuttyhunk-eco,bench_cycles,16736
cuttyhunk-eco,cell_area_um2,1.4138e+06
cuttyhunk-eco,core_area_um2,4.0082e+06
cuttyhunk-eco,die_area_um2,7.59002e+06
cuttyhunk-eco,eco_cells_moved_less_resized,-16
cuttyhunk-eco,excepted_endpoints,30003
cuttyhunk-eco,exceptions,21
cuttyhunk-eco,hold_slack_ns,0.075204
cuttyhunk-eco,max_delays_ns,45
cuttyhunk-eco,period_ns,7.5
cuttyhunk-eco,power_mw,49.9298
cuttyhunk-eco,setup_slack_ns,0.263473
cuttyhunk-eco,synth_cells,46999
cuttyhunk-eco,timed_endpoints,89482
cuttyhunk-eco,wire_length_um,4.39698e+06
