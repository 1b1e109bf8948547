# Top constraints ahead of global routing

# read the constraints as they stand once the tree is built
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source flow/raintree/route/forwarded.tcl
