# Clock tree

source flow/load.tcl
source flow/checks.tcl
source flow/buffers.tcl
open_stage 6_detail_place

# level's own clock structure ahead of the tree
if {[file exists flow/$level/route/clock.tcl]} {
    source flow/$level/route/clock.tcl
}

# build the tree
# The kit's fanout limit of 8 binds clock nets too, so leaves hold 8 sinks.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
    -balance_levels -apply_ndr none -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# read the constraints again, so that port budgets follow the tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if {[file exists flow/$level/route/clock_after.tcl]} {
    source flow/$level/route/clock_after.tcl
}

# repair hold at the fast corner and setup at the slow one
set setup_margin [expr {[info exists ::env(CTS_SETUP_MARGIN)] ? $::env(CTS_SETUP_MARGIN) : $::env(SETUP_SLACK_MARGIN)}]
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0.0 -verbose
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
remove_buffer_chains
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
    -sequence "unbuffer,sizeup,swap,clone"
remove_buffer_chains
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0.0
detailed_placement
optimize_mirroring
check_placement -verbose

# timing with the tree
estimate_parasitics -placement
set stage 7_cts
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} > $reports/${stage}_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} > $reports/${stage}_hold.txt
report_clock_skew > $reports/${stage}_skew.txt
report_clock_latency > $reports/${stage}_latency.txt
report_worst_slack -max > $reports/${stage}_timing.txt
report_tns -max >> $reports/${stage}_timing.txt
report_worst_slack -min >> $reports/${stage}_timing.txt
report_tns -min >> $reports/${stage}_timing.txt
puts [exec cat $reports/${stage}_timing.txt]

save_image -resolution 2.0 $reports/$stage.png
save_stage $stage
