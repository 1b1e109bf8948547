name,figure,value
retrack,bench_echo_cycles,5475
retrack,bench_latency_cycles,19070
retrack,cell_area_um2,770487
retrack,core_area_um2,1.51746e+06
retrack,die_area_um2,1.57078e+06
retrack,excepted_endpoints,0
retrack,exceptions,4
retrack,hold_slack_ns,0.05447
retrack,period_ns,8.333
retrack,power_mw,18.2876
retrack,setup_slack_ns,-0.270764
retrack,synth_cells,48730
retrack,timed_endpoints,16396
retrack,wire_length_um,2.17136e+06
