name,figure,value
hailsham_mf,bench_cycles,104733
hailsham_mf,bench_idle_end_ns,25792
hailsham_mf,bench_idle_start_ns,5783
hailsham_mf,bench_in_bytes_per_kcycle,330
hailsham_mf,bench_mbist_cycles,10255
hailsham_mf,bench_one_lane_end_ns,863179
hailsham_mf,bench_one_lane_start_ns,4604
hailsham_mf,bench_sustained_end_ns,644256
hailsham_mf,bench_sustained_start_ns,213760
hailsham_mf,cell_area_um2,982726
hailsham_mf,core_area_um2,5.43324e+06
hailsham_mf,die_area_um2,5.76464e+06
hailsham_mf,excepted_endpoints,4
hailsham_mf,exceptions,10
hailsham_mf,hold_slack_ns,0.076254
hailsham_mf,multicycles,3
hailsham_mf,period_ns,8.695
hailsham_mf,power_mw,58.053
hailsham_mf,setup_slack_ns,0.019652
hailsham_mf,synth_cells,54269
hailsham_mf,timed_endpoints,55584
hailsham_mf,wire_length_um,4.44729e+06
