name,figure,value
xbs,bench_matchings_per_slot,1
xbs,bench_pairs_per_slot,28.653
xbs,cell_area_um2,19493.3
xbs,core_area_um2,30860.8
xbs,die_area_um2,31645.5
xbs,excepted_endpoints,16
xbs,exceptions,7
xbs,hold_slack_ns,0.00172
xbs,max_delays_ns,0.8
xbs,period_ns,0.8
xbs,power_mw,163.34
xbs,setup_slack_ns,-0.060111
xbs,synth_cells,122031
xbs,timed_endpoints,122732
xbs,wire_length_um,1.48684e+06
