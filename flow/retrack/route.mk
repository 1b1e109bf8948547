# retrack clock tree and routing settings

# clock tree
export CTS_CLUSTER_SIZE     = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE     = 100
export CTS_BUF_LIST         = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_ROOT_BUF         = sg13g2_buf_16
export HOLD_SLACK_MARGIN    = 0.05

# Setup read 0.85 ns worse at the end than after the tree in run R5 (the
# lane multiplier, +0.02 ns after the tree and -0.83 ns routed), so the
# tree stage repairs setup with margin.
export CTS_SETUP_MARGIN     = 0.5

# routing
export MIN_CLOCK_LAYER = Metal3
export SLEW_MARGIN     = 20
export CAP_MARGIN      = 20
export FILL_CELLS      = sg13g2_fill_1 sg13g2_fill_2

# ECO
# The SRAM pin limits are the kit's at slow.
export SRAM_PIN_SLEW_NS      = 0.5952
export SRAM_PIN_LOAD_PF      = 0.064
