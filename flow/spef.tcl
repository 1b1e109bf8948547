# Parasitics of a routed database, in a session of its own

source flow/load.tcl
source flow/extract.tcl
set ::clock_tree_built 1
open_stage $::env(SPEF_SOURCE)
extract_routed $::env(SPEF_FILE)
