# raintree constraints for the flow

source constraints/raintree.sdc

# input pin of the clock mux that takes clk in test mode
proc test_clock_pin {port} {
    set core_pin [pad_core_pin $port]
    foreach pin [get_pins -of_objects [get_nets -of_objects $core_pin]] {
        set cell [get_cells -of_objects $pin]
        if {[string match sg13g2_mux2* [get_property $cell ref_name]]} {
            return [get_pins [get_full_name $cell]/A1]
        }
    }
    error "no clock mux found behind port $port"
}

# test clocks behind the clock muxes
# test_mode is free in the flow, so clk reaches the ADC and command flip-flops
# through their muxes too. It is renamed at each mux's test input, so that it
# can be kept apart from the port clock that it replaces in test mode.
# The tree builder stops on a second clock at the muxes (CTS-0114), so the
# test clocks are made only once the tree is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    create_generated_clock -name adc_clk_test -source [get_ports clk] -divide_by 1 [test_clock_pin adc_clk]
    create_generated_clock -name cmd_clk_test -source [get_ports clk] -divide_by 1 [test_clock_pin cmd_clk]
    set_clock_uncertainty -setup 0.25 [get_clocks {adc_clk_test cmd_clk_test}]
    set_clock_uncertainty -hold 0.05 [get_clocks {adc_clk_test cmd_clk_test}]
    # A mux passes one of its two clocks at a time, and in test mode both
    # muxes pass clk, so no path runs between a test clock and either port
    # clock (the scan chains join the command and ADC flip-flops). False
    # paths stand in for exclusive clock groups, which crash the resizer's
    # required times in this OpenROAD.
    foreach port_clock {adc_clk cmd_clk} {
        foreach test_clock {adc_clk_test cmd_clk_test} {
            set_false_path -from [get_clocks $port_clock] -to [get_clocks $test_clock]
            set_false_path -from [get_clocks $test_clock] -to [get_clocks $port_clock]
        }
    }
}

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
