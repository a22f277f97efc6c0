name,figure,value
xbs,bench_matchings_per_slot,1
xbs,bench_pairs_per_slot,31.61
xbs,cell_area_um2,19144.6
xbs,core_area_um2,30860.8
xbs,die_area_um2,31645.5
xbs,excepted_endpoints,16
xbs,exceptions,7
xbs,hold_slack_ns,0.002043
xbs,max_delays_ns,0.8
xbs,period_ns,0.8
xbs,power_mw,165.192
xbs,setup_slack_ns,0.01859
xbs,synth_cells,126184
xbs,timed_endpoints,131420
xbs,wire_length_um,1.49441e+06
