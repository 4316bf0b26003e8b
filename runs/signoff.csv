name,figure,value
ers,bench_egress_beats_per_kcycle,1000
ers,bench_ingress_beats_per_kcycle,1000
ers,cell_area_um2,9396.1
ers,core_area_um2,41888.7
ers,die_area_um2,43713.9
ers,excepted_endpoints,146
ers,exceptions,25
ers,hold_slack_ns,0.009202
ers,max_delays_ns,3.6667
ers,period_ns,0.8889
ers,power_mw,99.0261
ers,setup_slack_ns,0.027162
ers,synth_cells,48881
ers,timed_endpoints,70821
ers,wire_length_um,749606
