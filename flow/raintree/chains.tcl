# raintree scan chains
#
# Each chain leaves the partition on its scan_out pin, runs through the
# top's flip-flops and ends on the res_data flip-flop of its scan-out pad.

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "retrack"} {
        set partition $inst
    }
}

# flip-flop that drives the pad of an output port
proc pad_flop {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        set pad [$iterm getInst]
        if {[[$pad getMaster] isPad]} {
            set driver [[[$pad findITerm c2p] getNet] getFirstOutput]
            return [$driver getInst]
        }
    }
    error "chains: no pad on port $port"
}

set starts {}
set ends {}
set ending_flops {}
foreach chain {0 1 2 3} {
    set scan_out [$partition findITerm "scan_out\[$chain\]"]
    set net [$scan_out getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "retrack_scan_out_$chain"]
        $scan_out connect $net
    }
    lappend starts $net
    set flop [pad_flop "res_data\[$chain\]"]
    lappend ends [list flop $flop]
    lappend ending_flops $flop
}
stitch_chains $starts $ends $ending_flops
