# Netlist and estimated wires of a stage database

# Inputs come from the environment, since openroad takes no script arguments.
set database $::env(FLAT_DB)
set netlist  $::env(FLAT_NETLIST)
set spef     $::env(FLAT_SPEF)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# read the cell views, then the database, which carries its own LEF
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_db $database
puts "placed_views: read $database ([llength [[ord::get_db_block] getInsts]] instances)"

# write the netlist without supplies
write_verilog $netlist
puts "placed_views: wrote $netlist"

# estimate the wires from the placement with the platform's layer values
# The estimate does not depend on the corner, so one file serves every corner.
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5
estimate_parasitics -placement -spef_file $spef
puts "placed_views: wrote $spef"
