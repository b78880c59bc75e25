name,figure,value
urmia_cse,bench_cycles,38078
urmia_cse,bench_descriptors_per_cycle,2
urmia_cse,bench_first_beat_latency_worst,114
urmia_cse,bench_lane_share_reads_checked,3
urmia_cse,bench_lockstep_8_queues_descriptors_per_cycle,1.827
urmia_cse,bench_lockstep_8_queues_turnaround_6_descriptors_per_cycle,1.994
urmia_cse,bench_lockstep_descriptors_per_cycle,1.993
urmia_cse,bench_marked_commands,0
urmia_cse,bench_marks_required,0
urmia_cse,bench_pclk_cycles_per_doorbell,2
urmia_cse,bench_ring_offsets_descriptors_per_cycle,1.99983
urmia_cse,bench_ring_offsets_first_beat_latency_worst,108
urmia_cse,bench_ring_offsets_lane_0_cycles_lost,1
urmia_cse,bench_ring_offsets_lane_1_cycles_lost,4
urmia_cse,bench_single_queue_descriptors_per_cycle,0.193
urmia_cse,bench_sustained_descriptors_per_cycle,2
urmia_cse,bench_sustained_first_beat_latency_worst,115
urmia_cse,bench_sustained_spread_descriptors_per_cycle,2
urmia_cse,bench_sustained_spread_first_beat_latency_worst,110
urmia_cse,bench_window_end_ns,30640.2
urmia_cse,bench_window_start_ns,25240.2
urmia_cse,cell_area_um2,21921.3
urmia_cse,core_area_um2,75367.5
urmia_cse,die_area_um2,77852.9
urmia_cse,excepted_endpoints,250
urmia_cse,exceptions,11
urmia_cse,hold_slack_ns,0.011081
urmia_cse,max_delays_ns,0.9
urmia_cse,period_ns,0.9
urmia_cse,power_mw,270.926
urmia_cse,setup_slack_ns,0.042684
urmia_cse,synth_cells,121134
urmia_cse,timed_endpoints,109375
urmia_cse,wire_length_um,1.69103e+06
urmia_cse_eco1,bench_cycles,38012
urmia_cse_eco1,bench_descriptors_per_cycle,2
urmia_cse_eco1,bench_first_beat_latency_worst,119
urmia_cse_eco1,bench_lockstep_8_queues_descriptors_per_cycle,1.757
urmia_cse_eco1,bench_lockstep_8_queues_turnaround_6_descriptors_per_cycle,1.993
urmia_cse_eco1,bench_lockstep_descriptors_per_cycle,1.99
urmia_cse_eco1,bench_marked_commands,0
urmia_cse_eco1,bench_marks_required,0
urmia_cse_eco1,bench_pclk_cycles_per_doorbell,2
urmia_cse_eco1,bench_single_queue_descriptors_per_cycle,0.193
urmia_cse_eco1,bench_window_end_ns,30640.2
urmia_cse_eco1,bench_window_start_ns,25240.2
urmia_cse_eco1,cell_area_um2,21741.2
urmia_cse_eco1,core_area_um2,75367.5
urmia_cse_eco1,die_area_um2,77852.9
urmia_cse_eco1,excepted_endpoints,250
urmia_cse_eco1,exceptions,11
urmia_cse_eco1,hold_slack_ns,0.008031
urmia_cse_eco1,max_delays_ns,0.9
urmia_cse_eco1,period_ns,0.9
urmia_cse_eco1,power_mw,269.77
urmia_cse_eco1,setup_slack_ns,0.040116
urmia_cse_eco1,synth_cells,117179
urmia_cse_eco1,timed_endpoints,108539
urmia_cse_eco1,wire_length_um,1.66406e+06
