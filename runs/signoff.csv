name,figure,value
vercelli_sqrd,bench_lanes,4
vercelli_sqrd,bench_matrix_cycles,72
vercelli_sqrd,cell_area_um2,15744
vercelli_sqrd,core_area_um2,38323.2
vercelli_sqrd,die_area_um2,39191
vercelli_sqrd,excepted_endpoints,756
vercelli_sqrd,exceptions,13
vercelli_sqrd,hold_slack_ns,0.009793
vercelli_sqrd,lane_cycles_per_matrix,288
vercelli_sqrd,max_delays_ns,10.889
vercelli_sqrd,period_ns,0.889
vercelli_sqrd,power_mw,54.827
vercelli_sqrd,setup_slack_ns,0.021761
vercelli_sqrd,synth_cells,93088
vercelli_sqrd,timed_endpoints,96780
vercelli_sqrd,wire_length_um,598795
vercelli_sqrd_1200,bench_lanes,4
vercelli_sqrd_1200,bench_matrix_cycles,72
vercelli_sqrd_1200,cell_area_um2,15744
vercelli_sqrd_1200,core_area_um2,38323.2
vercelli_sqrd_1200,die_area_um2,39191
vercelli_sqrd_1200,excepted_endpoints,756
vercelli_sqrd_1200,exceptions,13
vercelli_sqrd_1200,hold_slack_ns,0.009793
vercelli_sqrd_1200,lane_cycles_per_matrix,288
vercelli_sqrd_1200,max_delays_ns,10.833
vercelli_sqrd_1200,period_ns,0.833
vercelli_sqrd_1200,power_mw,58.3724
vercelli_sqrd_1200,setup_slack_ns,0.001761
vercelli_sqrd_1200,synth_cells,93088
vercelli_sqrd_1200,timed_endpoints,96780
vercelli_sqrd_1200,wire_length_um,598795
