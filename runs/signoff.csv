name,figure,value
lfva,bench_latency_cycles,9
lfva,bench_pixel_rate_mps,117.509
lfva,cell_area_um2,455033
lfva,core_area_um2,2.39723e+06
lfva,die_area_um2,2.48347e+06
lfva,excepted_endpoints,4382
lfva,exceptions,10
lfva,hold_slack_ns,0.118918
lfva,max_delays_ns,8.51
lfva,period_ns,8.51
lfva,power_mw,31.2131
lfva,setup_slack_ns,0.780414
lfva,synth_cells,27257
lfva,timed_endpoints,13656
lfva,wire_length_um,2.17301e+06
