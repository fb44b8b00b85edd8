name,figure,value
sense,bench_group_cycles,80
sense,cell_area_um2,1.02777e+06
sense,core_area_um2,3.97468e+06
sense,die_area_um2,4.06612e+06
sense,excepted_endpoints,288
sense,exceptions,10
sense,hold_slack_ns,0.032124
sense,max_delays_ns,8.333
sense,period_ns,8.333
sense,power_mw,79.7013
sense,setup_slack_ns,0.039807
sense,synth_cells,49269
sense,timed_endpoints,28956
sense,wire_length_um,3.89091e+06
sense_respin,bench_group_cycles,80
sense_respin,cell_area_um2,1.02777e+06
sense_respin,core_area_um2,3.97468e+06
sense_respin,die_area_um2,4.06612e+06
sense_respin,excepted_endpoints,290
sense_respin,exceptions,10
sense_respin,hold_slack_ns,0.031769
sense_respin,max_delays_ns,8.333
sense_respin,period_ns,8.333
sense_respin,power_mw,79.7125
sense_respin,setup_slack_ns,0.039707
sense_respin,synth_cells,48751
sense_respin,timed_endpoints,28962
sense_respin,wire_length_um,3.89752e+06
