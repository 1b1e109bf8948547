# Scan replacement

source flow/load.tcl
open_stage 2_floorplan

# Swap every flip-flop for its scan twin before the grid is built, since
# scan_replace stops on this kit once the grid exists.
scan_replace

# Hold every scan enable on the scan_en port, behind its pad at the top.
# The chains are stitched by location after the first placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
foreach iterm [$scan_enable getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
        set scan_enable [[[$iterm getInst] findITerm p2c] getNet]
    }
}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        [$inst findITerm SCE] connect $scan_enable
    }
}

# count what was swapped
set plain 0
set scan 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        incr scan
    } elseif {[string match sg13g2_df* $master]} {
        incr plain
        puts "flow: [$inst getName] ($master) has no scan twin"
    }
}
puts "flow: $scan scan flip-flops, $plain without scan"

save_stage 3_scan
