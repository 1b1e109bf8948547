# Netlist of a placed database

# read the kit, the macros and the database
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $sram/RM_IHPSG13_*_bm_bist.lef] {
    read_lef $lef
}
if {$::env(SCAN_LEVEL) eq "raintree"} {
    read_lef $platform/lef/sg13g2_io.lef
    read_lef $platform/lef/bondpad_70x70.lef
    read_lef $::env(SCAN_BLOCK_LEF)
}
read_db $::env(SCAN_DB)

# write the netlist with every cell, fillers and taps included
puts "scan: writing $::env(SCAN_NETLIST)"
write_verilog -remove_cells {} $::env(SCAN_NETLIST)
