# Slow-corner timing of the placed level

# One corner alone is loaded, since with several a generated clock's latency
# mixes them and a forwarded clock is strobed at the fast corner.
source flow/load.tcl
open_stage 6_detail_place
estimate_parasitics -placement

set stage 6_detail_place_$::env(CORNERS)
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} > $reports/${stage}_setup.txt
report_worst_slack -max > $reports/${stage}_timing.txt
report_tns -max >> $reports/${stage}_timing.txt
puts [exec cat $reports/${stage}_timing.txt]
