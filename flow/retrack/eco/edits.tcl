# Useful skew on the divider's sign bit

# The numerator's sign bit steers the subtract of every remainder bit, and
# its paths are the only ones that miss setup once routed (0.1 to 0.3 ns).
# Its flip-flop is clocked from the tree two levels above its leaf, which
# launches it about 0.25 ns sooner. Paths into it are short, so they spare
# that time.
set block [ord::get_db_block]
foreach name [list {solver/divider.numerator\[31\]$_DFFE_PP_}] {
    set flop [$block findInst $name]
    if {$flop eq "NULL"} {
        error "eco: no flip-flop $name"
    }
    set clock_pin [$flop findITerm CLK]
    set net [$clock_pin getNet]
    for {set level 0} {$level < 2} {incr level} {
        set driver [[$net getFirstOutput] getInst]
        if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    lappend ::eco_nets [$clock_pin getNet] $net
    $clock_pin disconnect
    $clock_pin connect $net
    puts "flow: [$flop getName] clocked from [$net getName], [llength [$net getITerms]] pins"
}
