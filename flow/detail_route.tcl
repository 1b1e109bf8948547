# Detailed routing

source flow/load.tcl
source flow/checks.tcl
# The tree is built: the constraints take the test clocks and count port
# budgets from the mean clock arrival, as from the tree stage on. Without
# it the partition's ports were timed against an ideal edge here, and
# global routing repaired false setup and hold violations on them.
set ::clock_tree_built 1
open_stage 8_global_route
set_propagated_clock [all_clocks]

# route
set stage 9_detail_route
set route_args [list \
    -output_drc $reports/${stage}_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# repair what the router left over the antenna ratio
# The fillers make way for the diodes, and go back before the router runs.
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
    puts "flow: antenna repair round $round"
    remove_fillers
    repair_antennas -ratio_margin 10
    detailed_placement
    filler_placement $::env(FILL_CELLS)
    global_connect
    detailed_route {*}$route_args
}
check_antennas -report_file $reports/${stage}_antennas.txt

# record what is left
set drc_count 0
if {[file exists $reports/${stage}_drc.rpt]} {
    set drc_count [llength [regexp -all -inline -line {^\s*violation type} [exec cat $reports/${stage}_drc.rpt]]]
}
set report [open $reports/${stage}_violations.txt w]
puts $report "drc_violations $drc_count"
puts $report "antenna_nets [check_antennas]"
close $report
puts [exec cat $reports/${stage}_violations.txt]

save_image -resolution 2.0 $reports/$stage.png
save_stage $stage
