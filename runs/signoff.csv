name,figure,value
rcu,bench_lanes,6
rcu,bench_opportunity_cycles,36975
rcu,cell_area_um2,639814
rcu,core_area_um2,2.10742e+06
rcu,die_area_um2,2.17095e+06
rcu,excepted_endpoints,0
rcu,exceptions,4
rcu,hold_slack_ns,0.053523
rcu,opportunity_lane_cycles,221850
rcu,period_ns,7.5
rcu,power_mw,23.5348
rcu,setup_slack_ns,0.3903
rcu,synth_cells,32141
rcu,timed_endpoints,28626
rcu,wire_length_um,2.50709e+06
