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

set stage 10_final
save_image -resolution 2.0 $reports/$stage.png
report_stage $stage
