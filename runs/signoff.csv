name,figure,value
sense,bench_group_cycles,80
sense,cell_area_um2,1.02977e+06
sense,core_area_um2,3.97468e+06
sense,die_area_um2,4.06612e+06
sense,excepted_endpoints,266
sense,exceptions,10
sense,hold_slack_ns,0.034915
sense,max_delays_ns,8.333
sense,period_ns,8.333
sense,power_mw,79.7264
sense,setup_slack_ns,0.026447
sense,synth_cells,49510
sense,timed_endpoints,28794
sense,wire_length_um,4.05317e+06
sense_respin,bench_group_cycles,80
sense_respin,cell_area_um2,1.02977e+06
sense_respin,core_area_um2,3.97468e+06
sense_respin,die_area_um2,4.06612e+06
sense_respin,excepted_endpoints,268
sense_respin,exceptions,10
sense_respin,hold_slack_ns,0.034871
sense_respin,max_delays_ns,8.333
sense_respin,period_ns,8.333
sense_respin,power_mw,79.7374
sense_respin,setup_slack_ns,0.025869
sense_respin,synth_cells,48107
sense_respin,timed_endpoints,28800
sense_respin,wire_length_um,4.06071e+06
