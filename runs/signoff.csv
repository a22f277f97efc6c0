name,figure,value
xbs,bench_matchings_per_slot,1
xbs,bench_pairs_per_slot,28.653
xbs,cell_area_um2,19300.6
xbs,core_area_um2,30860.8
xbs,die_area_um2,31645.5
xbs,excepted_endpoints,16
xbs,exceptions,7
xbs,hold_slack_ns,0.004892
xbs,max_delays_ns,0.8
xbs,period_ns,0.8
xbs,power_mw,164.163
xbs,setup_slack_ns,0.001456
xbs,synth_cells,119743
xbs,timed_endpoints,123540
xbs,wire_length_um,1.47462e+06
