# retrack: the retracker partition, from the requirements
kind = "block"
kit = "ihp-sg13g2"
cells = 34000                       # twice the partition's own estimate of 17,000 at two lanes

[limits]
ir_drop_pct = 1.0                   # the partition's share of 3% per rail; the top has the other 2%

[routing]
top_layer = "Metal5"                # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"      # the top joins the partition's grid from TopMetal2

# core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.333

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0

# uncertainty on every clock in every mode
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.25]
