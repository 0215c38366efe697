name,figure,value
agogo_vpu,bench_cycles,4192
agogo_vpu,bench_dense_elements_per_lane_cycle,2
agogo_vpu,cell_area_um2,2531.07
agogo_vpu,core_area_um2,89668.7
agogo_vpu,die_area_um2,90979.2
agogo_vpu,excepted_endpoints,572
agogo_vpu,exceptions,5
agogo_vpu,hold_slack_ns,0.007316
agogo_vpu,max_delays_ns,1.25
agogo_vpu,period_ns,1.25
agogo_vpu,power_mw,344.504
agogo_vpu,setup_slack_ns,0.039446
agogo_vpu,synth_cells,11124
agogo_vpu,timed_endpoints,16186
agogo_vpu,wire_length_um,233091
vpu_lane,bench_cycles,4192
vpu_lane,bench_dense_elements_per_lane_cycle,2
vpu_lane,cell_area_um2,4071.3
vpu_lane,core_area_um2,11051.6
vpu_lane,die_area_um2,11510.6
vpu_lane,excepted_endpoints,0
vpu_lane,exceptions,1
vpu_lane,hold_slack_ns,0.006355
vpu_lane,period_ns,1.25
vpu_lane,power_mw,56.6944
vpu_lane,setup_slack_ns,0.030359
vpu_lane,synth_cells,30162
vpu_lane,timed_endpoints,16526
vpu_lane,wire_length_um,198081
