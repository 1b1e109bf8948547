# Abstract of the placed partition

source flow/load.tcl
open_stage 6_detail_place

# Each view is written in a session with its own corner alone, since with
# several loaded the fast view takes the slow corner's clock-to-output.
set corner $::env(CORNERS)

# The views carry no driver on the clock, which would otherwise be counted
# into every arc, and the top times the clock with its own tree.
set_input_transition 0.0 [get_ports clk]
estimate_parasitics -placement
file mkdir $build/views
write_timing_model -library_name retrack_$corner $build/views/retrack_$corner.lib

# the outline, pins and obstructions, once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/retrack.lef
}
