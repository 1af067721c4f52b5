name,figure,value
bvh_builder,bench_cycles,11148
bvh_builder,bench_prims_per_cycle,1.689
bvh_builder,bench_steady_end_ns,3419.8
bvh_builder,bench_steady_start_ns,422.2
bvh_builder,cell_area_um2,11341.6
bvh_builder,core_area_um2,455904
bvh_builder,die_area_um2,458647
bvh_builder,excepted_endpoints,3178
bvh_builder,exceptions,20
bvh_builder,hold_slack_ns,-0.055935
bvh_builder,max_delays_ns,16.176
bvh_builder,period_ns,1.176
bvh_builder,power_mw,226.002
bvh_builder,setup_slack_ns,-0.218818
bvh_builder,synth_cells,39348
bvh_builder,timed_endpoints,62664
bvh_builder,wire_length_um,1.80334e+06
bvh_lane,bench_cycles,11148
bvh_lane,bench_prims_per_cycle,1.689
bvh_lane,bench_steady_end_ns,3419.8
bvh_lane,bench_steady_start_ns,422.2
bvh_lane,cell_area_um2,5099.38
bvh_lane,core_area_um2,32533.2
bvh_lane,die_area_um2,33323.6
bvh_lane,excepted_endpoints,0
bvh_lane,exceptions,2
bvh_lane,hold_slack_ns,0.010015
bvh_lane,period_ns,1.176
bvh_lane,power_mw,29.1211
bvh_lane,setup_slack_ns,0.009937
bvh_lane,synth_cells,38929
bvh_lane,timed_endpoints,19462
bvh_lane,wire_length_um,584983
