name,figure,value
sense,bench_group_cycles,80
sense,cell_area_um2,1.04779e+06
sense,core_area_um2,3.97468e+06
sense,die_area_um2,4.06612e+06
sense,excepted_endpoints,288
sense,exceptions,10
sense,hold_slack_ns,0.029218
sense,max_delays_ns,8.333
sense,period_ns,8.333
sense,power_mw,79.7105
sense,setup_slack_ns,0.194182
sense,synth_cells,49269
sense,timed_endpoints,28956
sense,wire_length_um,3.91659e+06
sense_respin,bench_group_cycles,80
sense_respin,cell_area_um2,1.04779e+06
sense_respin,core_area_um2,3.97468e+06
sense_respin,die_area_um2,4.06612e+06
sense_respin,excepted_endpoints,290
sense_respin,exceptions,10
sense_respin,hold_slack_ns,0.028913
sense_respin,max_delays_ns,8.333
sense_respin,period_ns,8.333
sense_respin,power_mw,79.7217
sense_respin,setup_slack_ns,0.194148
sense_respin,synth_cells,48751
sense_respin,timed_endpoints,28962
sense_respin,wire_length_um,3.92297e+06
