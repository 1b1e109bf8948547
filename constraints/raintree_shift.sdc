# raintree constraints, scan shift

# test logic on, clk replaces the ADC and command clocks
set_case_analysis 1 [get_ports test_mode]
# scan enable held high through the shift
set_case_analysis 1 [get_ports scan_en]

# core clock at the tester's 25 MHz
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# tester budget, a quarter of the period, counted at the pins
set tester_inputs [get_ports {adc_data[*] adc_frame cmd_data[*] cmd_valid prf_sync}]
set_input_delay -clock clk -max 10.0 $tester_inputs
set_input_delay -clock clk -min 0.0 $tester_inputs
set_output_delay -clock clk -max 10.0 [all_outputs]
set_output_delay -clock clk -min 0.0 [all_outputs]

# asynchronous reset
# rst_n is held high through the shift and drives every flip-flop's reset
# directly, so it is bounded to a quarter period with no hold check.
set_max_delay 10.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
