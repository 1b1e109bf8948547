# Clock trunk

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# the clk pad's core-side net
set pad ""
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
        set pad [$iterm getInst]
    }
}
if {$pad eq ""} {
    error "clock: no pad on port clk"
}
set pad_pin [[$pad findITerm p2c] getBBox]
set pad_net [[$pad findITerm p2c] getNet]

# place the root buffer inside the core beside the pad
set inset [expr {15 * $dbu}]
set x [expr {min(max(([$pad_pin xMin] + [$pad_pin xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
set y [expr {min(max(([$pad_pin yMin] + [$pad_pin yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
insert_buffer -buffer_cell $::env(CTS_ROOT_BUF) -net [$pad_net getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clk_root -net_name clk_trunk

# end the trunk at the core's centre, where the tree starts
set root [$block findInst clk_root]
set trunk [[$root findITerm X] getNet]
set centre_x [expr {double([$core xMin] + [$core xMax]) / 2 / $dbu}]
set centre_y [expr {double([$core yMin] + [$core yMax]) / 2 / $dbu}]
insert_buffer -buffer_cell $::env(CTS_ROOT_BUF) -net [$trunk getName] \
    -location [list $centre_x $centre_y] -buffer_name clk_centre -net_name clk_tree
set centre [$block findInst clk_centre]
set trunk [[$root findITerm X] getNet]
puts [format "flow: trunk %s from %.1f %.1f to %.1f %.1f" [$trunk getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $centre_x $centre_y]

# double width and spacing on the trunk
create_ndr -name clock_trunk -spacing 2*S -width 2*W
assign_ndr -ndr clock_trunk -net [$trunk getName]
foreach buffer [list $root $centre] {
    $buffer setPlacementStatus FIRM
}

# Nets that get a tree: every net into a register, latch, macro or clock
# gate clock pin, which leaves the trunk as it stands.
proc clock_tree_nets {} {
    set block [ord::get_db_block]
    set trunk [[[$block findInst clk_root] findITerm X] getNet]
    set nets {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isPad]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || $net eq $trunk} {
                continue
            }
            if {[[$iterm getMTerm] getName] in {CLK A_CLK B_CLK clk}} {
                dict set nets [$net getName] 1
            }
        }
    }
    puts "flow: clock trees on [dict size $nets] nets"
    return [dict keys $nets]
}
