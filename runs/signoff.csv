name,figure,value
lfva,bench_latency_cycles,9
lfva,bench_pixel_rate_mps,117.509
lfva,cell_area_um2,461629
lfva,core_area_um2,2.39723e+06
lfva,die_area_um2,2.48347e+06
lfva,excepted_endpoints,4382
lfva,exceptions,10
lfva,hold_slack_ns,0.131399
lfva,max_delays_ns,8.51
lfva,period_ns,8.51
lfva,power_mw,32.3266
lfva,setup_slack_ns,0.812637
lfva,synth_cells,27257
lfva,timed_endpoints,13656
lfva,wire_length_um,2.16553e+06
