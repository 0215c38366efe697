name,figure,value
agogo_vpu,bench_cycles,4192
agogo_vpu,bench_dense_elements_per_lane_cycle,2
agogo_vpu,cell_area_um2,2412.12
agogo_vpu,core_area_um2,89668.7
agogo_vpu,die_area_um2,90979.2
agogo_vpu,excepted_endpoints,572
agogo_vpu,exceptions,5
agogo_vpu,hold_slack_ns,0.003494
agogo_vpu,max_delays_ns,1.25
agogo_vpu,period_ns,1.25
agogo_vpu,power_mw,343.742
agogo_vpu,setup_slack_ns,0.035004
agogo_vpu,synth_cells,11197
agogo_vpu,timed_endpoints,16210
agogo_vpu,wire_length_um,233514
vpu_lane,bench_cycles,4192
vpu_lane,bench_dense_elements_per_lane_cycle,2
vpu_lane,cell_area_um2,4103.45
vpu_lane,core_area_um2,11051.6
vpu_lane,die_area_um2,11510.6
vpu_lane,excepted_endpoints,0
vpu_lane,exceptions,1
vpu_lane,hold_slack_ns,0.006181
vpu_lane,period_ns,1.25
vpu_lane,power_mw,56.691
vpu_lane,setup_slack_ns,0.022254
vpu_lane,synth_cells,30162
vpu_lane,timed_endpoints,16526
vpu_lane,wire_length_um,199114
