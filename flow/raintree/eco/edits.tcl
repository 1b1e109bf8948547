# Trunk rule on the upper layers only

# With the trunk's double width on Metal1 and Metal2 too, the router left
# one trunk net open at a buffer pin (sign-off: net4465 at
# clkbuf_regs_0_clk/A, with Metal3 minimum-area markers). The rule now
# doubles width and spacing on Metal3 to Metal5 only, where the trunk runs,
# and keeps the kit's own widths at the pins; the trunk nets are routed
# afresh under it.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set rule [odb::dbTechNonDefaultRule_create $block clock_trunk_upper]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set layer_rule [odb::dbTechLayerRule_create $rule $layer]
    set factor [expr {[$layer getName] in {Metal3 Metal4 Metal5} ? 2 : 1}]
    $layer_rule setWidth [expr {$factor * [$layer getWidth]}]
    $layer_rule setSpacing [expr {$factor * [$layer getSpacing]}]
}
set trunk_nets 0
foreach net [$block getNets] {
    set old [$net getNonDefaultRule]
    if {$old ne "NULL" && [$old getName] eq "clock_trunk"} {
        $net setNonDefaultRule $rule
        lappend ::eco_nets $net
        incr trunk_nets
    }
}
if {$trunk_nets == 0} {
    error "eco: no net carries the trunk rule"
}
puts "flow: $trunk_nets trunk nets under the upper-layer rule"

# forwarded outputs out of the two-corner hold repair, as in the stages before
source flow/raintree/route/forwarded.tcl
