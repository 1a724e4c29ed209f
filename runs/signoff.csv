name,figure,value
rcu,bench_lanes,6
rcu,bench_opportunity_cycles,36975
rcu,cell_area_um2,687834
rcu,core_area_um2,2.10742e+06
rcu,die_area_um2,2.17095e+06
rcu,excepted_endpoints,0
rcu,exceptions,4
rcu,hold_slack_ns,0.069638
rcu,opportunity_lane_cycles,221850
rcu,period_ns,7.5
rcu,power_mw,26.692
rcu,setup_slack_ns,0.671131
rcu,synth_cells,32659
rcu,timed_endpoints,30472
rcu,wire_length_um,2.64828e+06
rcu_160,bench_lanes,6
rcu_160,bench_opportunity_cycles,36975
rcu_160,cell_area_um2,686801
rcu_160,core_area_um2,2.10742e+06
rcu_160,die_area_um2,2.17095e+06
rcu_160,excepted_endpoints,0
rcu_160,exceptions,4
rcu_160,hold_slack_ns,0.073427
rcu_160,opportunity_lane_cycles,221850
rcu_160,period_ns,6.25
rcu_160,power_mw,32.3868
rcu_160,setup_slack_ns,0.323887
rcu_160,synth_cells,32880
rcu_160,timed_endpoints,30472
rcu_160,wire_length_um,2.53196e+06
