name,figure,value
psf_part,bench_clean_cycles,46
psf_part,bench_clean_end_ns,353067
psf_part,bench_clean_start_ns,318223
psf_part,bench_lanes,4
psf_part,bench_pair_cycles,184
psf_part,bench_workload_end_ns,387643
psf_part,bench_workload_start_ns,318223
psf_part,cell_area_um2,797320
psf_part,core_area_um2,1.86549e+06
psf_part,die_area_um2,1.88027e+06
psf_part,excepted_endpoints,16252
psf_part,exceptions,14
psf_part,hold_slack_ns,0.056127
psf_part,max_delays_ns,52.8
psf_part,period_ns,7.8125
psf_part,power_mw,27.4787
psf_part,setup_slack_ns,0.169485
psf_part,synth_cells,32850
psf_part,timed_endpoints,59884
psf_part,wire_length_um,2.52679e+06
