name,figure,value
lfva,bench_latency_cycles,9
lfva,bench_pixel_rate_mps,117.509
lfva,cell_area_um2,455033
lfva,core_area_um2,2.39723e+06
lfva,die_area_um2,2.48347e+06
lfva,excepted_endpoints,9942
lfva,exceptions,9
lfva,hold_slack_ns,0.118918
lfva,max_delays_ns,8.51
lfva,period_ns,8.51
lfva,power_mw,31.2131
lfva,setup_slack_ns,0.780414
lfva,synth_cells,27257
lfva,timed_endpoints,16436
lfva,wire_length_um,2.17301e+06
lfva_135,bench_latency_cycles,9
lfva_135,bench_pixel_rate_mps,135.135
lfva_135,cell_area_um2,485229
lfva_135,core_area_um2,2.39723e+06
lfva_135,die_area_um2,2.48347e+06
lfva_135,excepted_endpoints,10370
lfva_135,exceptions,9
lfva_135,hold_slack_ns,0.128926
lfva_135,max_delays_ns,7.4
lfva_135,period_ns,7.4
lfva_135,power_mw,36.6441
lfva_135,setup_slack_ns,0.535645
lfva_135,synth_cells,27536
lfva_135,timed_endpoints,17012
lfva_135,wire_length_um,2.27799e+06
lfva_135_eco2,bench_latency_cycles,9
lfva_135_eco2,bench_pixel_rate_mps,135.135
lfva_135_eco2,cell_area_um2,485229
lfva_135_eco2,core_area_um2,2.39723e+06
lfva_135_eco2,die_area_um2,2.48347e+06
lfva_135_eco2,excepted_endpoints,10374
lfva_135_eco2,exceptions,9
lfva_135_eco2,hold_slack_ns,0.128929
lfva_135_eco2,max_delays_ns,7.4
lfva_135_eco2,period_ns,7.4
lfva_135_eco2,power_mw,36.6485
lfva_135_eco2,setup_slack_ns,0.535645
lfva_135_eco2,synth_cells,27551
lfva_135_eco2,timed_endpoints,17019
lfva_135_eco2,wire_length_um,2.28066e+06
lfva_compact,bench_latency_cycles,9
lfva_compact,bench_pixel_rate_mps,117.509
lfva_compact,cell_area_um2,478631
lfva_compact,core_area_um2,1.86582e+06
lfva_compact,die_area_um2,1.89613e+06
lfva_compact,excepted_endpoints,10376
lfva_compact,exceptions,9
lfva_compact,hold_slack_ns,0.136482
lfva_compact,max_delays_ns,8.51
lfva_compact,period_ns,8.51
lfva_compact,power_mw,31.5183
lfva_compact,setup_slack_ns,0.247383
lfva_compact,synth_cells,27514
lfva_compact,timed_endpoints,17020
lfva_compact,wire_length_um,2.18498e+06
lfva_eco1,bench_latency_cycles,9
lfva_eco1,bench_pixel_rate_mps,117.509
lfva_eco1,cell_area_um2,463998
lfva_eco1,core_area_um2,2.39723e+06
lfva_eco1,die_area_um2,2.48347e+06
lfva_eco1,excepted_endpoints,10374
lfva_eco1,exceptions,9
lfva_eco1,hold_slack_ns,0.120974
lfva_eco1,max_delays_ns,8.51
lfva_eco1,period_ns,8.51
lfva_eco1,power_mw,31.464
lfva_eco1,setup_slack_ns,0.771489
lfva_eco1,synth_cells,27581
lfva_eco1,timed_endpoints,17014
lfva_eco1,wire_length_um,2.28366e+06
