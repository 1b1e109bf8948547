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
create_generated_clock -name adc_clk_test -source [get_ports clk] -divide_by 1 [test_clock_pin adc_clk]
create_generated_clock -name cmd_clk_test -source [get_ports clk] -divide_by 1 [test_clock_pin cmd_clk]
set_clock_uncertainty -setup 0.25 [get_clocks {adc_clk_test cmd_clk_test}]
set_clock_uncertainty -hold 0.05 [get_clocks {adc_clk_test cmd_clk_test}]
# a mux passes one of the two clocks at a time
set_clock_groups -physically_exclusive -group adc_clk -group adc_clk_test
set_clock_groups -physically_exclusive -group cmd_clk -group cmd_clk_test

# test inputs, timed in the flow like the tester's scan pins at the core period
set_input_delay -clock clk -max 2.08 [get_ports {scan_en test_mode}]
set_input_delay -clock clk -min 0.0 [get_ports {scan_en test_mode}]
