name,figure,value
vercelli_sqrd,bench_lanes,4
vercelli_sqrd,bench_matrix_cycles,72
vercelli_sqrd,cell_area_um2,16837.4
vercelli_sqrd,core_area_um2,39892.6
vercelli_sqrd,die_area_um2,40777.9
vercelli_sqrd,excepted_endpoints,756
vercelli_sqrd,exceptions,13
vercelli_sqrd,hold_slack_ns,0.005415
vercelli_sqrd,lane_cycles_per_matrix,288
vercelli_sqrd,max_delays_ns,10.889
vercelli_sqrd,period_ns,0.889
vercelli_sqrd,power_mw,55.183
vercelli_sqrd,setup_slack_ns,0.021166
vercelli_sqrd,synth_cells,96093
vercelli_sqrd,timed_endpoints,111429
vercelli_sqrd,wire_length_um,615357
