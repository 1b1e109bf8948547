# Routed timing at one corner

# Each corner is timed in a session of its own, as sign-off does, since with
# several loaded a forwarded clock takes the slow latency against fast data.
source flow/load.tcl
set ::clock_tree_built 1
open_stage final/6_final
set_propagated_clock [all_clocks]

# parasitics as sign-off reads them
# Sign-off reads the extraction's capacitance 12% higher at the slow corner
# and 12% lower at the fast one, by the SPEF's capacitance unit.
set unit [dict get {slow 1.12 fast 0.88 typ 1.0} $::env(CORNERS)]
set spef $reports/10_final_$::env(CORNERS).spef
exec sed -e "s/^\*C_UNIT 1 PF\s*$/*C_UNIT $unit PF/" $build/final/6_final.spef > $spef
if {[catch {exec grep -c "^\*C_UNIT $unit PF" $spef} found] || $found != 1} {
    error "final_report: the capacitance unit of $build/final/6_final.spef was not set to $unit"
}
read_spef $spef

# paths and summary
set stage 10_final_$::env(CORNERS)
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} > $reports/${stage}_setup.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} > $reports/${stage}_hold.txt
report_worst_slack -max > $reports/${stage}_timing.txt
report_tns -max >> $reports/${stage}_timing.txt
report_worst_slack -min >> $reports/${stage}_timing.txt
report_tns -min >> $reports/${stage}_timing.txt
puts [exec cat $reports/${stage}_timing.txt]
