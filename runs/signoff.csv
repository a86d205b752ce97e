name,figure,value
ord_port,bench_completion_burst_per_cycle,0.999
ord_port,bench_cycles,8345
ord_port,bench_descriptors_per_cycle,3.93
ord_port,bench_request_burst_per_cycle,1
ord_port,bench_workload_end_ns,6083
ord_port,bench_workload_start_ns,3083
ord_port,cell_area_um2,4756.97
ord_port,core_area_um2,7201.44
ord_port,die_area_um2,7579.7
ord_port,excepted_endpoints,572
ord_port,exceptions,16
ord_port,hold_slack_ns,0.011031
ord_port,max_delays_ns,0.8
ord_port,period_ns,1
ord_port,power_mw,4.67186
ord_port,setup_slack_ns,0.022021
ord_port,synth_cells,19606
ord_port,timed_endpoints,30682
ord_port,wire_length_um,167937
ord_port_grade,bench_completion_burst_per_cycle,0.952
ord_port_grade,bench_cycles,8566
ord_port_grade,bench_descriptors_per_cycle,3.75
ord_port_grade,bench_request_burst_per_cycle,0.952
ord_port_grade,bench_workload_end_ns,5894.8
ord_port_grade,bench_workload_start_ns,3038.8
ord_port_grade,cell_area_um2,4820.99
ord_port_grade,core_area_um2,7201.44
ord_port_grade,die_area_um2,7579.7
ord_port_grade,excepted_endpoints,572
ord_port_grade,exceptions,16
ord_port_grade,hold_slack_ns,0.009618
ord_port_grade,max_delays_ns,0.8
ord_port_grade,period_ns,0.952
ord_port_grade,power_mw,4.68187
ord_port_grade,setup_slack_ns,0.020162
ord_port_grade,synth_cells,19606
ord_port_grade,timed_endpoints,30682
ord_port_grade,wire_length_um,167358
ord_port_handshake,bench_completion_burst_per_cycle,0.952
ord_port_handshake,bench_cycles,8566
ord_port_handshake,bench_descriptors_per_cycle,3.75
ord_port_handshake,bench_request_burst_per_cycle,0.952
ord_port_handshake,bench_workload_end_ns,5894.8
ord_port_handshake,bench_workload_start_ns,3038.8
ord_port_handshake,cell_area_um2,4870.22
ord_port_handshake,core_area_um2,7201.44
ord_port_handshake,die_area_um2,7579.7
ord_port_handshake,excepted_endpoints,2997
ord_port_handshake,exceptions,17
ord_port_handshake,hold_slack_ns,0.011377
ord_port_handshake,max_delays_ns,1.58
ord_port_handshake,period_ns,0.952
ord_port_handshake,power_mw,4.82232
ord_port_handshake,setup_slack_ns,0.001257
ord_port_handshake,synth_cells,19600
ord_port_handshake,timed_endpoints,30687
ord_port_handshake,wire_length_um,166325
ord_port_spares,bench_completion_burst_per_cycle,0.999
ord_port_spares,bench_cycles,8345
ord_port_spares,bench_descriptors_per_cycle,3.93
ord_port_spares,bench_request_burst_per_cycle,1
ord_port_spares,bench_workload_end_ns,6083
ord_port_spares,bench_workload_start_ns,3083
ord_port_spares,cell_area_um2,4859.85
ord_port_spares,core_area_um2,7201.44
ord_port_spares,die_area_um2,7579.7
ord_port_spares,excepted_endpoints,572
ord_port_spares,exceptions,16
ord_port_spares,hold_slack_ns,0.011051
ord_port_spares,max_delays_ns,0.8
ord_port_spares,period_ns,1
ord_port_spares,power_mw,4.67203
ord_port_spares,setup_slack_ns,0.022049
ord_port_spares,synth_cells,19606
ord_port_spares,timed_endpoints,30682
ord_port_spares,wire_length_um,168108
sitar_ord,bench_completion_burst_per_cycle,0.999
sitar_ord,bench_cycles,8345
sitar_ord,bench_descriptors_per_cycle,3.93
sitar_ord,bench_request_burst_per_cycle,1
sitar_ord,bench_workload_end_ns,6083
sitar_ord,bench_workload_start_ns,3083
sitar_ord,cell_area_um2,6717.37
sitar_ord,core_area_um2,53187.8
sitar_ord,die_area_um2,55324.7
sitar_ord,excepted_endpoints,4044
sitar_ord,exceptions,16
sitar_ord,hold_slack_ns,0.01159
sitar_ord,max_delays_ns,0.8
sitar_ord,period_ns,1
sitar_ord,power_mw,170.909
sitar_ord,setup_slack_ns,0.029872
sitar_ord,synth_cells,27467
sitar_ord,timed_endpoints,36040
sitar_ord,wire_length_um,788917
sitar_ord_grade,bench_completion_burst_per_cycle,0.952
sitar_ord_grade,bench_cycles,8566
sitar_ord_grade,bench_descriptors_per_cycle,3.75
sitar_ord_grade,bench_request_burst_per_cycle,0.952
sitar_ord_grade,bench_workload_end_ns,5894.8
sitar_ord_grade,bench_workload_start_ns,3038.8
sitar_ord_grade,cell_area_um2,6766.1
sitar_ord_grade,core_area_um2,53187.8
sitar_ord_grade,die_area_um2,55324.7
sitar_ord_grade,excepted_endpoints,4076
sitar_ord_grade,exceptions,16
sitar_ord_grade,hold_slack_ns,0.004618
sitar_ord_grade,max_delays_ns,0.8
sitar_ord_grade,period_ns,0.952
sitar_ord_grade,power_mw,176.592
sitar_ord_grade,setup_slack_ns,0.012099
sitar_ord_grade,synth_cells,27575
sitar_ord_grade,timed_endpoints,36088
sitar_ord_grade,wire_length_um,726696
sitar_ord_handshake,bench_completion_burst_per_cycle,0.952
sitar_ord_handshake,bench_cycles,8566
sitar_ord_handshake,bench_descriptors_per_cycle,3.75
sitar_ord_handshake,bench_request_burst_per_cycle,0.952
sitar_ord_handshake,bench_workload_end_ns,5894.8
sitar_ord_handshake,bench_workload_start_ns,3038.8
sitar_ord_handshake,cell_area_um2,6658.76
sitar_ord_handshake,core_area_um2,53187.8
sitar_ord_handshake,die_area_um2,55324.7
sitar_ord_handshake,excepted_endpoints,4158
sitar_ord_handshake,exceptions,19
sitar_ord_handshake,hold_slack_ns,0.004825
sitar_ord_handshake,max_delays_ns,2.3476
sitar_ord_handshake,period_ns,0.952
sitar_ord_handshake,power_mw,176.01
sitar_ord_handshake,setup_slack_ns,0.021398
sitar_ord_handshake,synth_cells,27596
sitar_ord_handshake,timed_endpoints,36086
sitar_ord_handshake,wire_length_um,690838
sitar_ord_lane_hold,bench_completion_burst_per_cycle,0.999
sitar_ord_lane_hold,bench_cycles,8345
sitar_ord_lane_hold,bench_descriptors_per_cycle,3.93
sitar_ord_lane_hold,bench_request_burst_per_cycle,1
sitar_ord_lane_hold,bench_workload_end_ns,6083
sitar_ord_lane_hold,bench_workload_start_ns,3083
sitar_ord_lane_hold,cell_area_um2,6738.23
sitar_ord_lane_hold,core_area_um2,53187.8
sitar_ord_lane_hold,die_area_um2,55324.7
sitar_ord_lane_hold,excepted_endpoints,4076
sitar_ord_lane_hold,exceptions,16
sitar_ord_lane_hold,hold_slack_ns,0.011606
sitar_ord_lane_hold,max_delays_ns,0.8
sitar_ord_lane_hold,period_ns,1
sitar_ord_lane_hold,power_mw,170.926
sitar_ord_lane_hold,setup_slack_ns,0.026022
sitar_ord_lane_hold,synth_cells,27623
sitar_ord_lane_hold,timed_endpoints,36072
sitar_ord_lane_hold,wire_length_um,792049
sitar_ord_saturate,bench_completion_burst_per_cycle,0.999
sitar_ord_saturate,bench_cycles,8345
sitar_ord_saturate,bench_descriptors_per_cycle,3.93
sitar_ord_saturate,bench_request_burst_per_cycle,1
sitar_ord_saturate,bench_workload_end_ns,6083
sitar_ord_saturate,bench_workload_start_ns,3083
sitar_ord_saturate,cell_area_um2,6896.41
sitar_ord_saturate,core_area_um2,53187.8
sitar_ord_saturate,die_area_um2,55324.7
sitar_ord_saturate,excepted_endpoints,4076
sitar_ord_saturate,exceptions,16
sitar_ord_saturate,hold_slack_ns,0.01161
sitar_ord_saturate,max_delays_ns,0.8
sitar_ord_saturate,period_ns,1
sitar_ord_saturate,power_mw,170.955
sitar_ord_saturate,setup_slack_ns,0.014753
sitar_ord_saturate,synth_cells,27575
sitar_ord_saturate,timed_endpoints,36088
sitar_ord_saturate,wire_length_um,796598
sitar_ord_spares,bench_completion_burst_per_cycle,0.999
sitar_ord_spares,bench_cycles,8345
sitar_ord_spares,bench_descriptors_per_cycle,3.93
sitar_ord_spares,bench_request_burst_per_cycle,1
sitar_ord_spares,bench_workload_end_ns,6083
sitar_ord_spares,bench_workload_start_ns,3083
sitar_ord_spares,cell_area_um2,6896.41
sitar_ord_spares,core_area_um2,53187.8
sitar_ord_spares,die_area_um2,55324.7
sitar_ord_spares,excepted_endpoints,4076
sitar_ord_spares,exceptions,16
sitar_ord_spares,hold_slack_ns,0.01161
sitar_ord_spares,max_delays_ns,0.8
sitar_ord_spares,period_ns,1
sitar_ord_spares,power_mw,170.944
sitar_ord_spares,setup_slack_ns,0.022137
sitar_ord_spares,synth_cells,27623
sitar_ord_spares,timed_endpoints,36072
sitar_ord_spares,wire_length_um,793152
