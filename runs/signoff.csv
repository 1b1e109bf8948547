name,figure,value
raintree,bench_echo_cycles,5475
raintree,bench_latency_cycles,19070
raintree,cell_area_um2,363417
raintree,core_area_um2,3.18237e+06
raintree,die_area_um2,6.60696e+06
raintree,excepted_endpoints,1823
raintree,exceptions,22
raintree,hold_slack_ns,0.04987
raintree,max_delays_ns,38.333
raintree,multicycles,10
raintree,period_ns,8.333
raintree,power_mw,64.658
raintree,setup_slack_ns,0.142526
raintree,synth_cells,17210
raintree,timed_endpoints,11856
raintree,wire_length_um,1.59187e+06
retrack,bench_echo_cycles,5475
retrack,bench_latency_cycles,19070
retrack,cell_area_um2,759187
retrack,core_area_um2,1.58504e+06
retrack,die_area_um2,1.64202e+06
retrack,excepted_endpoints,0
retrack,exceptions,4
retrack,hold_slack_ns,0.048041
retrack,period_ns,8.333
retrack,power_mw,18.0609
retrack,setup_slack_ns,0.058628
retrack,synth_cells,49361
retrack,timed_endpoints,16524
retrack,wire_length_um,2.43332e+06
