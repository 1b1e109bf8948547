# Final database, netlist and parasitics

source flow/load.tcl
source flow/checks.tcl
set ::clock_tree_built 1
open_stage 10_eco
set_propagated_clock [all_clocks]
set final $build/final
file mkdir $final

# hand-off views
write_db $final/6_final.odb
write_def $final/6_final.def
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        lappend physical [[$inst getMaster] getName]
    }
}
write_verilog -remove_cells [lsort -unique $physical] $final/6_final.v

source flow/extract.tcl
extract_routed $final/6_final.spef

# timing with extracted parasitics
set stage 10_final
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} > $reports/${stage}_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} > $reports/${stage}_hold.txt
report_clock_skew > $reports/${stage}_skew.txt
report_worst_slack -max > $reports/${stage}_timing.txt
report_tns -max >> $reports/${stage}_timing.txt
report_worst_slack -min >> $reports/${stage}_timing.txt
report_tns -min >> $reports/${stage}_timing.txt
puts [exec cat $reports/${stage}_timing.txt]

save_image -resolution 2.0 $reports/$stage.png
report_stage $stage
