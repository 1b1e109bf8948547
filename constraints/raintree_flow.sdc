# raintree constraints for the flow

source constraints/raintree.sdc

# clk through the clock muxes
# test_mode is free in the flow, so clk reaches the ADC and command
# flip-flops through their muxes too, as in shift, when every flip-flop runs
# on clk. It is timed there as clk itself: a clock generated at a mux's input
# took the slow corner's latency at the fast corner as well, with both
# corners loaded, so hold repair missed paths out of those flip-flops and
# padded false misses into them (runs R15 and R16).
set test_registers [all_registers -clock {adc_clk cmd_clk}]
set test_register_inputs [get_pins -of_objects $test_registers -filter "direction == input"]
set test_register_outputs [get_pins -of_objects $test_registers -filter "direction == output"]

# A mux passes one of its clocks at a time, so no path runs between clk at
# these flip-flops and the port clock that it replaces.
set_false_path -from [get_clocks {adc_clk cmd_clk}] -through $test_register_inputs -to [get_clocks clk]
set_false_path -from [get_clocks clk] -through $test_register_outputs -to [get_clocks {adc_clk cmd_clk}]

# clk reaches these flip-flops only in shift, at the tester's 40 ns period,
# close to five clk periods, so the flow gives those paths four, as it does
# scan_en. Sign-off's shift mode times the same paths at 40 ns.
set_multicycle_path 4 -setup -from [get_clocks clk] -to $test_registers
set_multicycle_path 3 -hold -from [get_clocks clk] -to $test_registers
set_multicycle_path 4 -setup -from $test_registers -to [get_clocks clk]
set_multicycle_path 3 -hold -from $test_registers -to [get_clocks clk]

# scan enable, timed in the flow like the tester's scan pins at the core period
set_input_delay -clock clk -max 2.08 [get_ports scan_en]
set_input_delay -clock clk -min 0.0 [get_ports scan_en]
# scan_en changes only while clk replaces the port clocks, so it is not
# timed into the ADC and command clocks
set_false_path -from [get_ports scan_en] -to [get_clocks {adc_clk cmd_clk}]
# The tester turns scan_en over at the 40 ns shift period, close to five
# clk periods, so the flow gives its tree four periods.
set_multicycle_path 4 -setup -from [get_ports scan_en]
set_multicycle_path 3 -hold -from [get_ports scan_en]

# prf_sync against clk, so that the flow sees its synchronizer's input as
# constrained; the set_max_delay above still bounds the path
set_input_delay -clock clk -max 0.0 [get_ports prf_sync]
set_input_delay -clock clk -min 0.0 [get_ports prf_sync]
