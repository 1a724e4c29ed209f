name,figure,value
rcu,bench_lanes,6
rcu,bench_opportunity_cycles,36975
rcu,cell_area_um2,665707
rcu,core_area_um2,2.10742e+06
rcu,die_area_um2,2.17095e+06
rcu,excepted_endpoints,0
rcu,exceptions,4
rcu,hold_slack_ns,0.030807
rcu,opportunity_lane_cycles,221850
rcu,period_ns,7.5
rcu,power_mw,25.2297
rcu,setup_slack_ns,0.776362
rcu,synth_cells,32141
rcu,timed_endpoints,28626
rcu,wire_length_um,2.54955e+06
