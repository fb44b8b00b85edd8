name,figure,value
sense,bench_group_cycles,80
sense,cell_area_um2,1.05814e+06
sense,core_area_um2,3.97468e+06
sense,die_area_um2,4.06612e+06
sense,excepted_endpoints,268
sense,exceptions,10
sense,hold_slack_ns,-1.08231
sense,max_delays_ns,8.333
sense,period_ns,8.333
sense,power_mw,79.8425
sense,setup_slack_ns,0.083811
sense,synth_cells,47243
sense,timed_endpoints,28801
sense,wire_length_um,3.80163e+06
