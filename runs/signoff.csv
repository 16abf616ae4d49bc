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
