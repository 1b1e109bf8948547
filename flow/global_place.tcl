# Global placement

source flow/load.tcl
source flow/checks.tcl
open_stage 4_pdn

# stop on what the flow cannot repair
check_macros
check_supplies

# a first placement, to order the pins and the chains by
set density $::env(PLACE_DENSITY)
global_placement -skip_io -density $density
if {[file exists flow/$level/pins.tcl]} {
    source flow/$level/pins.tcl
}
source flow/stitch.tcl
source flow/$level/chains.tcl

# buffer every switching port, where no pad does
if {![info exists ::env(DONT_BUFFER_PORTS)] || !$::env(DONT_BUFFER_PORTS)} {
    buffer_ports -inputs -outputs
}
check_constrained

if {$::env(GPL_TIMING_DRIVEN)} {
    global_placement -timing_driven -routability_driven -density $density
} else {
    global_placement -routability_driven -density $density
}

# slew, capacitance and fanout
estimate_parasitics -placement
repair_design

report_worst_slack -max
save_stage 5_global_place
