name,figure,value
ers,bench_credit_grant_ns,9.18
ers,bench_egress_beats_per_kcycle,1000
ers,bench_ingress_beats_per_kcycle,1000
ers,cell_area_um2,9468.37
ers,core_area_um2,41888.7
ers,die_area_um2,43713.9
ers,excepted_endpoints,146
ers,exceptions,25
ers,hold_slack_ns,0.004047
ers,max_delays_ns,3.6667
ers,period_ns,0.8889
ers,power_mw,100.448
ers,setup_slack_ns,0.044453
ers,synth_cells,49198
ers,timed_endpoints,71869
ers,wire_length_um,749372
ers_area,bench_credit_grant_ns,9.89
ers_area,bench_egress_beats_per_kcycle,1000
ers_area,bench_ingress_beats_per_kcycle,1000
ers_area,cell_area_um2,8889.06
ers_area,core_area_um2,41745
ers_area,die_area_um2,43566.4
ers_area,excepted_endpoints,152
ers_area,exceptions,29
ers_area,hold_slack_ns,0.001714
ers_area,max_delays_ns,3.6667
ers_area,period_ns,0.8889
ers_area,power_mw,95.0948
ers_area,setup_slack_ns,0.014907
ers_area,synth_cells,45106
ers_area,timed_endpoints,73064
ers_area,wire_length_um,706257
ers_eco1,bench_credit_grant_ns,9.89
ers_eco1,bench_egress_beats_per_kcycle,1000
ers_eco1,bench_ingress_beats_per_kcycle,1000
ers_eco1,cell_area_um2,9476.93
ers_eco1,core_area_um2,41888.7
ers_eco1,die_area_um2,43713.9
ers_eco1,excepted_endpoints,152
ers_eco1,exceptions,29
ers_eco1,hold_slack_ns,0.003366
ers_eco1,max_delays_ns,3.6667
ers_eco1,period_ns,0.8889
ers_eco1,power_mw,100.11
ers_eco1,setup_slack_ns,0.026845
ers_eco1,synth_cells,48951
ers_eco1,timed_endpoints,71879
ers_eco1,wire_length_um,755910
ers_eco2,bench_credit_grant_ns,11.27
ers_eco2,cell_area_um2,8891.53
ers_eco2,core_area_um2,41745
ers_eco2,die_area_um2,43566.4
ers_eco2,excepted_endpoints,152
ers_eco2,exceptions,29
ers_eco2,hold_slack_ns,0.002313
ers_eco2,max_delays_ns,3.6667
ers_eco2,period_ns,0.8889
ers_eco2,setup_slack_ns,0.010199
ers_eco2,synth_cells,43876
ers_eco2,timed_endpoints,73079
ers_eco2,wire_length_um,707880
ers_revb,bench_credit_grant_ns,8.78
ers_revb,bench_egress_beats_per_kcycle,1000
ers_revb,bench_ingress_beats_per_kcycle,1000
ers_revb,cell_area_um2,8970.91
ers_revb,core_area_um2,41745
ers_revb,die_area_um2,43566.4
ers_revb,excepted_endpoints,150
ers_revb,exceptions,29
ers_revb,hold_slack_ns,0.001498
ers_revb,max_delays_ns,3.6667
ers_revb,period_ns,0.8889
ers_revb,power_mw,95.7215
ers_revb,setup_slack_ns,0.048753
ers_revb,synth_cells,45114
ers_revb,timed_endpoints,73094
ers_revb,wire_length_um,718292
