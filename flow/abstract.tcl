# Abstract of the partition

source flow/load.tcl
set source_stage [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "6_detail_place"}]
set views [expr {[info exists ::env(ABSTRACT_DIR)] ? $::env(ABSTRACT_DIR) : "$build/views"}]
if {$source_stage ne "6_detail_place"} {
    set ::clock_tree_built 1
}
open_stage $source_stage

# Each view is written in a session with its own corner alone, since with
# several loaded the fast view takes the slow corner's clock-to-output.
set corner $::env(CORNERS)

# parasitics of the stage, and the tree once it is built
if {[info exists ::env(ABSTRACT_SPEF)]} {
    read_spef $::env(ABSTRACT_SPEF)
} else {
    estimate_parasitics -placement
}
if {$source_stage ne "6_detail_place"} {
    set_propagated_clock [all_clocks]
}

# The views carry no driver on the clock, which would otherwise be counted
# into every arc.
set_input_transition 0.0 [get_ports clk]
file mkdir $views
write_timing_model -library_name retrack_$corner $views/retrack_$corner.lib

# the outline, pins and obstructions, once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/retrack.lef
}
