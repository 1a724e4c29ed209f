name,figure,value
rcu,bench_lanes,6
rcu,bench_opportunity_cycles,36975
rcu,cell_area_um2,731272
rcu,core_area_um2,2.10742e+06
rcu,die_area_um2,2.17095e+06
rcu,excepted_endpoints,0
rcu,exceptions,4
rcu,hold_slack_ns,0.073616
rcu,opportunity_lane_cycles,221850
rcu,period_ns,7.5
rcu,power_mw,21.7922
rcu,setup_slack_ns,0.196718
rcu,synth_cells,35587
rcu,timed_endpoints,32206
rcu,wire_length_um,2.94822e+06
rcu_160,bench_lanes,6
rcu_160,bench_opportunity_cycles,36975
rcu_160,cell_area_um2,735458
rcu_160,core_area_um2,2.10742e+06
rcu_160,die_area_um2,2.17095e+06
rcu_160,excepted_endpoints,0
rcu_160,exceptions,4
rcu_160,hold_slack_ns,0.073472
rcu_160,opportunity_lane_cycles,221850
rcu_160,period_ns,6.25
rcu_160,power_mw,26.2053
rcu_160,setup_slack_ns,0.275844
rcu_160,synth_cells,35787
rcu_160,timed_endpoints,32206
rcu_160,wire_length_um,2.88875e+06
rcu_160_eco,bench_lanes,6
rcu_160_eco,bench_opportunity_cycles,36975
rcu_160_eco,cell_area_um2,735458
rcu_160_eco,core_area_um2,2.10742e+06
rcu_160_eco,die_area_um2,2.17095e+06
rcu_160_eco,excepted_endpoints,0
rcu_160_eco,exceptions,4
rcu_160_eco,hold_slack_ns,0.073472
rcu_160_eco,opportunity_lane_cycles,221850
rcu_160_eco,period_ns,6.25
rcu_160_eco,power_mw,26.2053
rcu_160_eco,setup_slack_ns,0.275856
rcu_160_eco,synth_cells,35798
rcu_160_eco,timed_endpoints,32206
rcu_160_eco,wire_length_um,2.88894e+06
rcu_eco,bench_lanes,6
rcu_eco,bench_opportunity_cycles,36975
rcu_eco,cell_area_um2,731272
rcu_eco,core_area_um2,2.10742e+06
rcu_eco,die_area_um2,2.17095e+06
rcu_eco,excepted_endpoints,0
rcu_eco,exceptions,4
rcu_eco,hold_slack_ns,0.073616
rcu_eco,opportunity_lane_cycles,221850
rcu_eco,period_ns,7.5
rcu_eco,power_mw,21.7922
rcu_eco,setup_slack_ns,0.196547
rcu_eco,synth_cells,35372
rcu_eco,timed_endpoints,32206
rcu_eco,wire_length_um,2.94884e+06
