name,figure,value
karst_scr,bench_cycles,1627
karst_scr,bench_engines,3
karst_scr,bench_mixed_read_bytes_per_cycle,18.25
karst_scr,bench_mixed_write_bytes_per_cycle,45.24
karst_scr,bench_sparse_read_bytes_per_cycle,48
karst_scr,bench_sparse_write_bytes_per_cycle,47.92
karst_scr,bench_sparse_write_cached_bytes_per_cycle,48
karst_scr,bench_sparse_write_random_bytes_per_cycle,2.96
karst_scr,bench_workload_window_end_ns,1210.9
karst_scr,bench_workload_window_start_ns,331.3
karst_scr,bench_zero_hit_latency_cycles,6
karst_scr,cell_area_um2,20745.7
karst_scr,core_area_um2,36367.9
karst_scr,die_area_um2,38068.1
karst_scr,excepted_endpoints,102057
karst_scr,exceptions,23
karst_scr,hold_slack_ns,0.010463
karst_scr,max_delays_ns,10.714
karst_scr,period_ns,0.714
karst_scr,power_mw,178.541
karst_scr,setup_slack_ns,0.017432
karst_scr,sparse_read_bytes_per_engine_cycle,16
karst_scr,synth_cells,94244
karst_scr,timed_endpoints,159827
karst_scr,wire_length_um,1.23861e+06
karst_scr_metal,bench_cycles,1627
karst_scr_metal,bench_engines,3
karst_scr_metal,bench_mixed_read_bytes_per_cycle,18.25
karst_scr_metal,bench_mixed_write_bytes_per_cycle,45.24
karst_scr_metal,bench_random_read_ahead_clear_beats_per_tile,2
karst_scr_metal,bench_random_read_ahead_clear_bytes_per_cycle,3.95
karst_scr_metal,bench_random_read_ahead_clear_fills_per_tile,1
karst_scr_metal,bench_random_read_ahead_clear_prefetch_share_percent,0
karst_scr_metal,bench_random_read_beats_per_tile,2.502
karst_scr_metal,bench_random_read_bytes_per_cycle,3.95
karst_scr_metal,bench_random_read_fills_per_tile,1.502
karst_scr_metal,bench_random_read_prefetch_share_percent,33.4
karst_scr_metal,bench_random_writes_ahead_clear_bytes_per_cycle,3.21
karst_scr_metal,bench_random_writes_bytes_per_cycle,3.07
karst_scr_metal,bench_sequential_read_ahead_clear_bytes_per_cycle,22.71
karst_scr_metal,bench_sequential_read_ahead_clear_fills_per_tile,0.031
karst_scr_metal,bench_sequential_read_beats_per_tile,1.037
karst_scr_metal,bench_sequential_read_bytes_per_cycle,48.06
karst_scr_metal,bench_sequential_read_fills_per_tile,0.037
karst_scr_metal,bench_sequential_read_prefetch_share_percent,94.7
karst_scr_metal,bench_sparse_read_bytes_per_cycle,48
karst_scr_metal,bench_sparse_write_bytes_per_cycle,47.92
karst_scr_metal,bench_sparse_write_cached_bytes_per_cycle,48
karst_scr_metal,bench_sparse_write_random_bytes_per_cycle,2.96
karst_scr_metal,bench_workload_window_end_ns,1210.9
karst_scr_metal,bench_workload_window_start_ns,331.3
karst_scr_metal,bench_zero_hit_behind_held_read_after_b_cycles,3
karst_scr_metal,bench_zero_hit_behind_held_read_cycles,38
karst_scr_metal,bench_zero_hit_behind_miss_after_fill_return_cycles,15
karst_scr_metal,bench_zero_hit_behind_miss_after_older_beat_cycles,2
karst_scr_metal,bench_zero_hit_behind_miss_cycles,132
karst_scr_metal,bench_zero_hit_latency_cycles,6
karst_scr_metal,cell_area_um2,20745.7
karst_scr_metal,core_area_um2,36367.9
karst_scr_metal,die_area_um2,38068.1
karst_scr_metal,excepted_endpoints,102057
karst_scr_metal,exceptions,23
karst_scr_metal,hold_slack_ns,0.010552
karst_scr_metal,max_delays_ns,10.714
karst_scr_metal,period_ns,0.714
karst_scr_metal,power_mw,178.492
karst_scr_metal,setup_slack_ns,0.01875
karst_scr_metal,sparse_read_bytes_per_engine_cycle,16
karst_scr_metal,synth_cells,92756
karst_scr_metal,timed_endpoints,159839
karst_scr_metal,wire_length_um,1.23935e+06
