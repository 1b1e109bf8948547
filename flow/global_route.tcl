# Global routing

source flow/load.tcl
source flow/checks.tcl
source flow/buffers.tcl
# The tree is built: the constraints take the test clocks and count port
# budgets from the mean clock arrival, as from the tree stage on. Without
# it the partition's ports were timed against an ideal edge here, and
# global routing repaired false setup and hold violations on them.
set ::clock_tree_built 1
open_stage 7_cts
set_propagated_clock [all_clocks]

# signal tracks on the cells' grid
# The kit's own tracks miss the cell pins' grid, which slows the detailed
# router, so Metal1 to Metal5 get the site width across and a ninth of the
# row height up.
set block [ord::get_db_block]
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach grid [$block getTrackGrids] {
    if {[[$grid getTechLayer] getName] in $signal_layers} {
        odb::dbTrackGrid_destroy $grid
    }
}
foreach layer $signal_layers {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}

# capacity kept free for the detailed router
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

# level's own steps ahead of routing
if {[file exists flow/$level/route/before_global_route.tcl]} {
    source flow/$level/route/before_global_route.tcl
}

# route, and stop on overflow before the detailed router sees it
set stage 8_global_route
pin_access
global_route -congestion_iterations 50 -allow_congestion -verbose \
    -congestion_report_file $reports/${stage}_congestion.rpt
save_image -resolution 2.0 $reports/${stage}_routed.png

# repair with the routed wires
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion_repair.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
remove_buffer_chains
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 \
    -sequence "unbuffer,sizeup,swap,clone"
remove_buffer_chains
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0.0 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion_timing.rpt

# diodes beside the macros' pins, whose inner metal the router does not see
source flow/diodes.tcl
global_route -start_incremental
place_pin_diodes
detailed_placement
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion_diodes.rpt

# antenna diodes on the long nets
check_antennas -report_file $reports/${stage}_antennas_before_repair.txt
repair_antennas -iterations 5 -ratio_margin 20
check_antennas -report_file $reports/${stage}_antennas_after_repair.txt
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion_antenna.rpt

# fill the rows before the detailed router, without decoupling cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# timing with the routed wires
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} > $reports/${stage}_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} > $reports/${stage}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
report_worst_slack -max > $reports/${stage}_timing.txt
report_tns -max >> $reports/${stage}_timing.txt
report_worst_slack -min >> $reports/${stage}_timing.txt
report_tns -min >> $reports/${stage}_timing.txt
puts [exec cat $reports/${stage}_timing.txt]

save_image -resolution 2.0 $reports/$stage.png
save_stage $stage

# stop ahead of the detailed router on any overflow
# The router writes congested tiles to the report, and nothing when none is left.
set congestion $reports/${stage}_congestion_antenna.rpt
if {[file exists $congestion] && [file size $congestion] > 0} {
    error "flow: global routing leaves overflow, listed in $congestion"
}
