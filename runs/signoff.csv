name,figure,value
raintree,bench_echo_cycles,5475
raintree,bench_latency_cycles,19070
raintree,cell_area_um2,357341
raintree,core_area_um2,3.74562e+06
raintree,die_area_um2,7.40711e+06
raintree,excepted_endpoints,1839
raintree,exceptions,22
raintree,hold_slack_ns,-0.080882
raintree,max_delays_ns,38.333
raintree,multicycles,10
raintree,period_ns,8.333
raintree,power_mw,45.9578
raintree,setup_slack_ns,0.067466
raintree,synth_cells,16833
raintree,timed_endpoints,11554
raintree,wire_length_um,1.29308e+06
retrack,bench_echo_cycles,5475
retrack,bench_latency_cycles,19070
retrack,cell_area_um2,778760
retrack,core_area_um2,1.52917e+06
retrack,die_area_um2,1.5827e+06
retrack,excepted_endpoints,0
retrack,exceptions,4
retrack,hold_slack_ns,0.042108
retrack,period_ns,8.333
retrack,power_mw,18.5298
retrack,setup_slack_ns,-0.094308
retrack,synth_cells,49213
retrack,timed_endpoints,16532
retrack,wire_length_um,2.21279e+06
