# Detailed placement

source flow/load.tcl
source flow/checks.tcl
source flow/buffers.tcl
open_stage 5_global_place

# setup repair on the placed wires, then legal rows
estimate_parasitics -placement
remove_buffer_chains
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
remove_buffer_chains
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 \
    -sequence "unbuffer,sizeup,swap,clone"
remove_buffer_chains
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros

# every placed cell and macro reaches the grid
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# timing at both corners with placement parasitics
estimate_parasitics -placement
set stage 6_detail_place
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} > $reports/${stage}_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} > $reports/${stage}_hold.txt
report_worst_slack -max > $reports/${stage}_timing.txt
report_tns -max >> $reports/${stage}_timing.txt
report_worst_slack -min >> $reports/${stage}_timing.txt
report_tns -min >> $reports/${stage}_timing.txt
puts [exec cat $reports/${stage}_timing.txt]

# layout picture
save_image -resolution 2.0 $reports/$stage.png

save_stage $stage
