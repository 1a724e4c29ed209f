name,figure,value
rcu,bench_lanes,6
rcu,bench_opportunity_cycles,36975
rcu,cell_area_um2,739009
rcu,core_area_um2,2.10742e+06
rcu,die_area_um2,2.17095e+06
rcu,excepted_endpoints,0
rcu,exceptions,4
rcu,hold_slack_ns,0.092098
rcu,opportunity_lane_cycles,221850
rcu,period_ns,7.5
rcu,power_mw,21.7271
rcu,setup_slack_ns,0.253181
rcu,synth_cells,36133
rcu,timed_endpoints,32326
rcu,wire_length_um,3.05551e+06
rcu_160,bench_lanes,6
rcu_160,bench_opportunity_cycles,36975
rcu_160,cell_area_um2,747861
rcu_160,core_area_um2,2.10742e+06
rcu_160,die_area_um2,2.17095e+06
rcu_160,excepted_endpoints,0
rcu_160,exceptions,4
rcu_160,hold_slack_ns,0.074344
rcu_160,opportunity_lane_cycles,221850
rcu_160,period_ns,6.25
rcu_160,power_mw,25.8328
rcu_160,setup_slack_ns,0.220638
rcu_160,synth_cells,36982
rcu_160,timed_endpoints,32326
rcu_160,wire_length_um,3.03649e+06
rcu_compact,bench_lanes,6
rcu_compact,bench_opportunity_cycles,36975
rcu_compact,cell_area_um2,732517
rcu_compact,core_area_um2,1.8779e+06
rcu_compact,die_area_um2,1.93791e+06
rcu_compact,excepted_endpoints,0
rcu_compact,exceptions,4
rcu_compact,hold_slack_ns,0.091062
rcu_compact,opportunity_lane_cycles,221850
rcu_compact,period_ns,7.5
rcu_compact,power_mw,21.0925
rcu_compact,setup_slack_ns,0.176669
rcu_compact,synth_cells,36133
rcu_compact,timed_endpoints,32326
rcu_compact,wire_length_um,2.85659e+06
rcu_ct512,bench_lanes,6
rcu_ct512,bench_opportunity_cycles,36975
rcu_ct512,cell_area_um2,722654
rcu_ct512,core_area_um2,1.80516e+06
rcu_ct512,die_area_um2,1.864e+06
rcu_ct512,excepted_endpoints,0
rcu_ct512,exceptions,4
rcu_ct512,hold_slack_ns,0.078797
rcu_ct512,opportunity_lane_cycles,221850
rcu_ct512,period_ns,7.5
rcu_ct512,power_mw,21.3392
rcu_ct512,setup_slack_ns,0.302001
rcu_ct512,synth_cells,35451
rcu_ct512,timed_endpoints,31833
rcu_ct512,wire_length_um,2.76057e+06
