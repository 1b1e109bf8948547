# raintree: the chip, from the requirements
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                       # twice the top level's own estimate of 16,000

[limits]
ir_drop_pct = 2.0                   # the top's share of 3% per rail; retrack has the other 1%

[routing]
top_layer = "Metal5"                # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"

[decks]
density = true                      # filled chip

# core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.333

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0

# asynchronous input clocks
[[timing.clock]]
name = ["adc_clk", "cmd_clk"]
modes = ["func"]
period_ns = 40.0

# forwarded clocks, divided from clk
[[timing.clock]]
name = ["res_clk*"]
modes = ["func"]
period_ns = 16.667

[[timing.clock]]
name = ["rg_clk*"]
modes = ["func"]
period_ns = 33.333

[[timing.clock]]
name = ["res_clk*"]
modes = ["shift"]
period_ns = 80.0
optional = true

[[timing.clock]]
name = ["rg_clk*"]
modes = ["shift"]
period_ns = 160.0
optional = true

# uncertainty on every clock in every mode
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.25]

# ADC, DDR: 9 ns after each edge, 2 ns hold
[[timing.port]]
name = ["adc_data*", "adc_frame"]
modes = ["func"]
input_ns = [2.0, 9.0]
both_edges = true
against = "pin"

# command link
[[timing.port]]
name = ["cmd_data*", "cmd_valid"]
modes = ["func"]
input_ns = [0.0, 18.0]
against = "pin"

# result link, against res_clk
[[timing.port]]
name = ["res_data*", "res_valid"]
modes = ["func"]
output_ns = [0.0, 7.5]

# range gate, against rg_clk
[[timing.port]]
name = ["rg_data*", "rg_strobe"]
modes = ["func"]
output_ns = [0.0, 13.0]

# scan shift at 25 MHz, tester budget
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
against = "pin"

# board loads and drivers
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000.0

# throughput and latency, from the bench's workload run
[[goal]]
figure = "bench_echo_cycles"
max = 6000

[[goal]]
figure = "bench_latency_cycles"
max = 24000

# outline at the RTL freeze: both levels at 52% utilization at the floorplan
# (retrack at 1,288 x 1,229 um with 70 um clearance, the top's own cells and
# SRAMs of about 692,000 um2 at 52%, a 1,784 um core on the row grid and a
# 393 um pad ring on each side give a die of 2,570 um square)
[[goal]]
figure = "die_area_um2"
max = 6610000
