# raintree constraints, normal operation

# pad cell pin that faces the core, found from the port it serves
proc pad_core_pin {port} {
    foreach pin [get_pins -of_objects [get_nets $port]] {
        set cell [get_cells -of_objects $pin]
        foreach name {c2p p2c} {
            set core_pin [get_pins -quiet [get_full_name $cell]/$name]
            if {[llength $core_pin] == 1} {
                return $core_pin
            }
        }
    }
    error "no pad found on port $port"
}

# core clock
create_clock -name clk -period 8.333 [get_ports clk]

# ADC and command clocks, asynchronous to clk
create_clock -name adc_clk -period 40.0 [get_ports adc_clk]
create_clock -name cmd_clk -period 40.0 [get_ports cmd_clk]

# forwarded result clock, clk/2
# The divider's clock is defined where it enters the output pad, because a
# generated clock on the divider's own output stops the tree builder.
create_generated_clock -name res_clk_div -source [get_ports clk] -divide_by 2 [pad_core_pin res_clk]
create_generated_clock -name res_clk -source [pad_core_pin res_clk] -divide_by 1 [get_ports res_clk]

# forwarded range-gate clock, clk/4
# Defined at the pad's input for the same reason as res_clk_div.
create_generated_clock -name rg_clk_div -source [get_ports clk] -divide_by 4 [pad_core_pin rg_clk]
create_generated_clock -name rg_clk -source [pad_core_pin rg_clk] -divide_by 1 [get_ports rg_clk]

# The forwarded clocks run from their dividers through the pads, which the
# tree builder never touches, so they are propagated from the start.
set_propagated_clock [get_clocks {res_clk_div res_clk rg_clk_div rg_clk}]

# margins on every clock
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

# ADC link, both edges, counted at the pins
set adc_inputs [get_ports {adc_data[*] adc_frame}]
set_input_delay -clock adc_clk -max 9.04 $adc_inputs
set_input_delay -clock adc_clk -min 1.96 $adc_inputs
set_input_delay -clock adc_clk -clock_fall -max 9.04 -add_delay $adc_inputs
set_input_delay -clock adc_clk -clock_fall -min 1.96 -add_delay $adc_inputs

# command link
set cmd_inputs [get_ports {cmd_data[*] cmd_valid}]
set_input_delay -clock cmd_clk -max 18.0 $cmd_inputs
set_input_delay -clock cmd_clk -min 0.0 $cmd_inputs

# result link against its forwarded clock
set res_outputs [get_ports {res_data[*] res_valid}]
set_output_delay -clock res_clk -max 7.5 $res_outputs
set_output_delay -clock res_clk -min -1.11 $res_outputs

# Result data changes only at the falling clk edge that follows a rise of
# res_clk, so setup counts from that edge, two clk periods before capture.
set_multicycle_path 2 -setup -start -from [get_clocks clk] -to $res_outputs
# hold stays against the res_clk edge before the data changes
set_multicycle_path 1 -hold -start -from [get_clocks clk] -to $res_outputs

# range-gate port against its forwarded clock
set rg_outputs [get_ports {rg_data[*] rg_strobe}]
set_output_delay -clock rg_clk -max 13.0 $rg_outputs
set_output_delay -clock rg_clk -min -1.59 $rg_outputs

# Range-gate data changes only at the falling clk edge that follows a rise
# of rg_clk, so setup counts from that edge, four clk periods before capture.
set_multicycle_path 4 -setup -start -from [get_clocks clk] -to $rg_outputs
# hold stays against the rg_clk edge before the data changes
set_multicycle_path 3 -hold -start -from [get_clocks clk] -to $rg_outputs

# status, read by the host through its own synchronizer
# Only the flip-flop, the pad and the board count, so the bound starts at
# the flip-flop's clock pin and leaves the tree's insertion out, as for the
# asynchronous inputs below.
set_output_delay -clock clk -max 0.0 [get_ports status]
set_output_delay -clock clk -min 0.0 [get_ports status]
set_max_delay 8.333 -ignore_clock_latency -to [get_ports status]

# asynchronous inputs
# rst_n and prf_sync enter through synchronizers, so they are bounded to
# one clk period with no hold check.
set_max_delay 8.333 -from [get_ports {rst_n prf_sync}]
set_false_path -hold -from [get_ports {rst_n prf_sync}]

# partition scan inputs behind the ADC pins
# The partition reads scan_in only in shift, when its scan_en selects it.
# Its timing view cannot show that select, so in normal operation the ADC
# pins are bounded into those inputs at half an adc_clk period, which
# covers the ADC's 9 ns output delay, instead of one clk period.
set partition_scan_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == retrack"] -filter "name =~ scan_in*"]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {adc_data[*]}] -to $partition_scan_inputs

# crossings between clk and the ADC clock
# The Gray counts, the gate generation and the reset request pass through
# two-flop synchronizers, so each path is bounded to one clk period.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks clk]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks adc_clk]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks adc_clk]

# crossings between clk and the command clock
# The FIFO's write pointer passes through two-flop synchronizers and its
# words are read only after the pointer, so each path is bounded to one
# clk period. From clk, only the scan chains' links cross, and they carry
# data only in shift, when both sides run on clk.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks cmd_clk] -to [get_clocks clk]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cmd_clk]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks cmd_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cmd_clk]
