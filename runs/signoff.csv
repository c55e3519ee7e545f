name,figure,value
psf_part,bench_clean_cycles,46
psf_part,bench_clean_end_ns,353067
psf_part,bench_clean_start_ns,318223
psf_part,bench_clean_steady_end_ns,344415
psf_part,bench_clean_steady_start_ns,327549
psf_part,bench_lanes,4
psf_part,bench_pair_cycles,184
psf_part,bench_workload_end_ns,387643
psf_part,bench_workload_start_ns,318223
psf_part,bench_workload_steady_end_ns,370367
psf_part,bench_workload_steady_start_ns,337330
psf_part,cell_area_um2,784937
psf_part,core_area_um2,1.86549e+06
psf_part,die_area_um2,1.88027e+06
psf_part,excepted_endpoints,16268
psf_part,exceptions,14
psf_part,hold_slack_ns,0.075325
psf_part,max_delays_ns,52.8
psf_part,period_ns,7.8125
psf_part,power_mw,35.3979
psf_part,setup_slack_ns,0.446664
psf_part,synth_cells,32194
psf_part,timed_endpoints,59998
psf_part,wire_length_um,2.6523e+06
psf_part-revb,bench_clean_cycles,46
psf_part-revb,bench_clean_end_ns,353067
psf_part-revb,bench_clean_start_ns,318223
psf_part-revb,bench_clean_steady_end_ns,344415
psf_part-revb,bench_clean_steady_start_ns,327549
psf_part-revb,bench_lanes,4
psf_part-revb,bench_pair_cycles,184
psf_part-revb,bench_workload_end_ns,387643
psf_part-revb,bench_workload_start_ns,318223
psf_part-revb,bench_workload_steady_end_ns,370367
psf_part-revb,bench_workload_steady_start_ns,337330
psf_part-revb,cell_area_um2,797320
psf_part-revb,core_area_um2,1.86549e+06
psf_part-revb,die_area_um2,1.88027e+06
psf_part-revb,excepted_endpoints,16260
psf_part-revb,exceptions,14
psf_part-revb,hold_slack_ns,0.057017
psf_part-revb,max_delays_ns,52.8
psf_part-revb,period_ns,7.8125
psf_part-revb,power_mw,51.2146
psf_part-revb,setup_slack_ns,0.169025
psf_part-revb,synth_cells,32878
psf_part-revb,timed_endpoints,59893
psf_part-revb,wire_length_um,2.52933e+06
psf_top,bench_clean_cycles,46
psf_top,bench_clean_end_ns,353067
psf_top,bench_clean_start_ns,318223
psf_top,bench_clean_steady_end_ns,344415
psf_top,bench_clean_steady_start_ns,327549
psf_top,bench_lanes,4
psf_top,bench_pair_cycles,184
psf_top,bench_workload_end_ns,387643
psf_top,bench_workload_start_ns,318223
psf_top,bench_workload_steady_end_ns,370367
psf_top,bench_workload_steady_start_ns,337330
psf_top,cell_area_um2,176940
psf_top,clean_cycles_over_budget,0
psf_top,core_area_um2,8.86438e+06
psf_top,die_area_um2,8.90437e+06
psf_top,excepted_endpoints,2914
psf_top,exceptions,20
psf_top,hold_slack_ns,0.086504
psf_top,max_delays_ns,94.8
psf_top,outline_aspect,2.00148
psf_top,pair_cycles_over_budget,0
psf_top,period_ns,7.8125
psf_top,power_mw,150.358
psf_top,setup_slack_ns,0.407681
psf_top,synth_cells,5671
psf_top,timed_endpoints,14494
psf_top,wire_length_um,848258
psf_top-revb,bench_clean_cycles,46
psf_top-revb,bench_clean_end_ns,353067
psf_top-revb,bench_clean_start_ns,318223
psf_top-revb,bench_clean_steady_end_ns,344415
psf_top-revb,bench_clean_steady_start_ns,327549
psf_top-revb,bench_lanes,4
psf_top-revb,bench_pair_cycles,184
psf_top-revb,bench_workload_end_ns,387643
psf_top-revb,bench_workload_start_ns,318223
psf_top-revb,bench_workload_steady_end_ns,370367
psf_top-revb,bench_workload_steady_start_ns,337330
psf_top-revb,cell_area_um2,175157
psf_top-revb,clean_cycles_over_budget,0
psf_top-revb,core_area_um2,8.88841e+06
psf_top-revb,die_area_um2,8.90437e+06
psf_top-revb,excepted_endpoints,2912
psf_top-revb,exceptions,20
psf_top-revb,hold_slack_ns,0.03469
psf_top-revb,max_delays_ns,94.8
psf_top-revb,outline_aspect,2.00148
psf_top-revb,pair_cycles_over_budget,0
psf_top-revb,period_ns,7.8125
psf_top-revb,power_mw,214.552
psf_top-revb,setup_slack_ns,0.508273
psf_top-revb,synth_cells,5644
psf_top-revb,timed_endpoints,14476
psf_top-revb,wire_length_um,816009
