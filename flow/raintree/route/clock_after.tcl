# Clock trunk

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# the clk pad's core-side net
set pad ""
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad] && [[$iterm getInst] findITerm p2c] ne "NULL"} {
        set pad [$iterm getInst]
    }
}
if {$pad eq ""} {
    error "clock: no pad on port clk"
}
set pad_pin [[$pad findITerm p2c] getBBox]
set pad_net [[$pad findITerm p2c] getNet]

# The tree builder leaves its first buffer at the middle of the sinks,
# driven from the pad over one long net. That net becomes the trunk: a root
# buffer goes beside the pad, and the net from it carries the trunk rule.

# place the root buffer inside the core beside the pad
set inset [expr {15 * $dbu}]
set x [expr {min(max(([$pad_pin xMin] + [$pad_pin xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
set y [expr {min(max(([$pad_pin yMin] + [$pad_pin yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
insert_buffer -buffer_cell $::env(CTS_ROOT_BUF) -net [$pad_net getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clk_root -net_name clk_pad

# buffer that insert_buffer made, which it names with a prefix and a number
proc inserted_buffer {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "*$name*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "clock: [llength $found] buffers named like $name"
    }
    return [lindex $found 0]
}

# The trunk runs on through the single buffers that the tree builder put
# along it, up to its first branch.
set root [inserted_buffer clk_root]
create_ndr -name clock_trunk -spacing 0.42 -width 0.4
set driver $root
set length 0
while {1} {
    set net [[$driver findITerm X] getNet]
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr length
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $driver} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]} {
        break
    }
    set driver [lindex $loads 0]
}
set driver_trunk_end $driver
lassign [$driver getLocation] end_x end_y
puts [format "flow: trunk of %d nets from %.1f %.1f to %s at %.1f %.1f, then %d loads" $length \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$driver getName] \
    [expr {double($end_x) / $dbu}] [expr {double($end_y) / $dbu}] [llength $loads]]

# Give each divider's pad a net of its own, since the divider's own loads
# lie far from the pad and would slow the forwarded clock's edge.
foreach port {res_clk rg_clk} {
    set pad ""
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[[$iterm getInst] findITerm c2p] ne "NULL"} {
            set pad [$iterm getInst]
        }
    }
    set net [[$pad findITerm c2p] getNet]
    set divider [[$net getFirstOutput] getInst]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $pad} {
            lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    lassign [$divider getLocation] divider_x divider_y
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -load_pins $loads \
        -location [list [expr {double($divider_x) / $dbu}] [expr {double($divider_y) / $dbu}]] \
        -buffer_name ${port}_logic
    puts "flow: [llength $loads] loads of [$divider getName] moved behind a buffer"
}

# Size up the flip-flops that drive output pads. rg_data[0] missed its
# shift-mode output budget by 0.04 ns in run R11 behind a single-drive flop.
set pad_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
        continue
    }
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "c2p"} {
            $inst swapMaster [[ord::get_db] findMaster sg13g2_sdfrbpq_2]
            incr pad_flops
            break
        }
    }
}
puts "flow: $pad_flops flip-flops at output pads sized to sg13g2_sdfrbpq_2"

source flow/raintree/route/clock_balance.tcl
source flow/raintree/route/forwarded.tcl
