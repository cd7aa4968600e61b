name,figure,value
l1d_bank,bench_accesses_per_cycle,3
l1d_bank,bench_cycles,5662
l1d_bank,bench_fill_beats_per_cycle,1
l1d_bank,bench_fillack_order_close,17
l1d_bank,bench_fillack_order_min_gap,2
l1d_bank,bench_fillack_order_offsets,140
l1d_bank,bench_load_hit_latency,6
l1d_bank,bench_load_replays_per_cycle,0
l1d_bank,bench_miss_stream_beats_per_cycle,0.577
l1d_bank,bench_workload_end_ns,6650.9
l1d_bank,bench_workload_start_ns,3038.2
l1d_bank,cell_area_um2,3310.51
l1d_bank,core_area_um2,12725.2
l1d_bank,die_area_um2,13217.9
l1d_bank,excepted_endpoints,0
l1d_bank,exceptions,8
l1d_bank,hold_slack_ns,0.013579
l1d_bank,period_ns,1.176
l1d_bank,power_mw,37.6456
l1d_bank,setup_slack_ns,0.119139
l1d_bank,synth_cells,15428
l1d_bank,timed_endpoints,34262
l1d_bank,wire_length_um,209707
l1d_bank_eco,bench_accesses_per_cycle,3
l1d_bank_eco,bench_cycles,5662
l1d_bank_eco,bench_fill_beats_per_cycle,1
l1d_bank_eco,bench_fillack_order_close,17
l1d_bank_eco,bench_fillack_order_min_gap,2
l1d_bank_eco,bench_fillack_order_offsets,140
l1d_bank_eco,bench_load_hit_latency,6
l1d_bank_eco,bench_load_replays_per_cycle,0
l1d_bank_eco,bench_merge_hold_fill_span,8
l1d_bank_eco,bench_merge_hold_fillack_wait,217
l1d_bank_eco,bench_miss_stream_beats_per_cycle,0.577
l1d_bank_eco,bench_workload_end_ns,6650.9
l1d_bank_eco,bench_workload_start_ns,3038.2
l1d_bank_eco,cell_area_um2,3310.75
l1d_bank_eco,core_area_um2,12725.2
l1d_bank_eco,die_area_um2,13217.9
l1d_bank_eco,eco_cells_changed,3
l1d_bank_eco,eco_cells_moved_not_resized,0
l1d_bank_eco,excepted_endpoints,0
l1d_bank_eco,exceptions,8
l1d_bank_eco,hold_slack_ns,0.013579
l1d_bank_eco,period_ns,1.176
l1d_bank_eco,power_mw,37.646
l1d_bank_eco,setup_slack_ns,0.119139
l1d_bank_eco,synth_cells,15419
l1d_bank_eco,timed_endpoints,34262
l1d_bank_eco,wire_length_um,209716
l1d_top,bench_accesses_per_cycle,3
l1d_top,bench_cycles,5662
l1d_top,bench_fill_beats_per_cycle,1
l1d_top,bench_load_hit_latency,6
l1d_top,bench_load_replays_per_cycle,0
l1d_top,bench_miss_stream_beats_per_cycle,0.577
l1d_top,bench_workload_end_ns,6650.9
l1d_top,bench_workload_start_ns,3038.2
l1d_top,cell_area_um2,6570.65
l1d_top,core_area_um2,194165
l1d_top,die_area_um2,196181
l1d_top,excepted_endpoints,13126
l1d_top,exceptions,13
l1d_top,hold_slack_ns,0.005319
l1d_top,max_delays_ns,31.176
l1d_top,period_ns,1.176
l1d_top,power_mw,321.712
l1d_top,setup_slack_ns,0.032072
l1d_top,synth_cells,24954
l1d_top,timed_endpoints,52767
l1d_top,wire_length_um,1.64612e+06
l1d_top_rev2,bench_accesses_per_cycle,3
l1d_top_rev2,bench_cycles,5662
l1d_top_rev2,bench_fill_beats_per_cycle,1
l1d_top_rev2,bench_fillack_order_close,17
l1d_top_rev2,bench_fillack_order_min_gap,2
l1d_top_rev2,bench_fillack_order_offsets,140
l1d_top_rev2,bench_load_hit_latency,6
l1d_top_rev2,bench_load_replays_per_cycle,0
l1d_top_rev2,bench_merge_hold_fill_span,8
l1d_top_rev2,bench_merge_hold_fillack_wait,217
l1d_top_rev2,bench_miss_stream_beats_per_cycle,0.577
l1d_top_rev2,bench_workload_end_ns,6650.9
l1d_top_rev2,bench_workload_start_ns,3038.2
l1d_top_rev2,cell_area_um2,6599.71
l1d_top_rev2,core_area_um2,194165
l1d_top_rev2,die_area_um2,196181
l1d_top_rev2,eco_cells_changed,223
l1d_top_rev2,eco_cells_moved_not_resized,0
l1d_top_rev2,excepted_endpoints,13196
l1d_top_rev2,exceptions,13
l1d_top_rev2,hold_slack_ns,0.005263
l1d_top_rev2,max_delays_ns,31.176
l1d_top_rev2,period_ns,1.176
l1d_top_rev2,power_mw,321.762
l1d_top_rev2,setup_slack_ns,0.032075
l1d_top_rev2,synth_cells,25012
l1d_top_rev2,timed_endpoints,52977
l1d_top_rev2,wire_length_um,1.65099e+06
