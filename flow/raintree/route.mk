# raintree clock tree and routing settings

# the partition's clocked views
# The top's tree and repair read the partition once its own tree is built,
# and sign-off reads the routed partition's views.
RETRACK_CTS_DIR = $(FLOW_BUILD)/retrack/views_cts
ifeq ($(STAGE),final_report)
RETRACK_CTS_DIR = $(FLOW_BUILD)/retrack/final
endif
ifneq ($(filter cts global_route detail_route final final_report,$(STAGE)),)
export BLOCK_LEFS      = $(RETRACK_CTS_DIR)/retrack.lef
export BLOCK_SLOW_LIBS = $(RETRACK_CTS_DIR)/retrack_slow.lib
export BLOCK_FAST_LIBS = $(RETRACK_CTS_DIR)/retrack_fast.lib
export BLOCK_TYP_LIBS  = $(RETRACK_CTS_DIR)/retrack_typ.lib
endif

# clock tree
export CTS_CLUSTER_SIZE     = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE     = 150
export CTS_BUF_LIST         = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_ROOT_BUF         = sg13g2_buf_16
export HOLD_SLACK_MARGIN    = 0.05

# balance with the partition, from its clocked views
# Stage delays are the slow corner's for a lightly loaded cell, rounded up,
# so that a chain falls short of its delay rather than passing it.
export RETRACK_INSTANCE      = u_core/u_retrack
export RETRACK_CLOCK_FILE    = $(RETRACK_CTS_DIR)/retrack_clock.txt
export CLOCK_DELAY_CELL      = sg13g2_dlygate4sd3_1
export CLOCK_DELAY_STAGE_NS  = 0.6
export CLOCK_BUFFER_CELL     = sg13g2_buf_4
export CLOCK_BUFFER_STAGE_NS = 0.14

# routing
export MIN_CLOCK_LAYER = Metal3
export SLEW_MARGIN     = 20
export CAP_MARGIN      = 20
export FILL_CELLS      = sg13g2_fill_1 sg13g2_fill_2

