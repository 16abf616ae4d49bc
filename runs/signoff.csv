name,figure,value
karst_scr,bench_cycles,1628
karst_scr,bench_engines,3
karst_scr,bench_sparse_read_bytes_per_cycle,48
karst_scr,bench_sparse_write_bytes_per_cycle,16.5
karst_scr,bench_workload_window_end_ns,1212.4
karst_scr,bench_workload_window_start_ns,332.7
karst_scr,bench_zero_hit_latency_cycles,6
karst_scr,cell_area_um2,19963.6
karst_scr,core_area_um2,36367.9
karst_scr,die_area_um2,38068.1
karst_scr,excepted_endpoints,7880
karst_scr,exceptions,22
karst_scr,hold_slack_ns,0.012575
karst_scr,max_delays_ns,0.714
karst_scr,period_ns,0.714
karst_scr,power_mw,176.968
karst_scr,setup_slack_ns,0.014468
karst_scr,sparse_read_bytes_per_engine_cycle,16
karst_scr,synth_cells,90017
karst_scr,timed_endpoints,125888
karst_scr,wire_length_um,1.21468e+06
