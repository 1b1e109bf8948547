# Partition edits before the ECO route

set block [ord::get_db_block]

# Buffers at three SRAM pins
# Sign-off read the slow corner's slew at two erf table inputs (0.66 and
# 0.71 ns against 0.595) and the load on one decay table output (70.8 fF
# against 64) over the SRAMs' own limits, which the resizer leaves alone at
# macro pins. A buffer beside each pin takes the long wire.
set dbu [$block getDbUnitsPerMicron]
foreach {macro pin} {lane[1].erf/u_macro A_DIN[6] lane[1].erf/u_macro A_DIN[14] decay_odd/u_macro A_DOUT[13]} {
    set inst NULL
    foreach candidate [$block getInsts] {
        if {[string map {\\ {}} [$candidate getName]] eq $macro} {
            set inst $candidate
        }
    }
    if {$inst eq "NULL"} {
        error "eco: no macro $macro"
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    set box [$iterm getBBox]
    set name "sram_pin_buffer_[llength $::eco_nets]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
    $buffer setLocation [$box xMin] [expr {[$box yMin] - 6 * $dbu}]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block "${name}_net"]

    # the buffer drives the input pin alone, or takes every load of the output
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $branch
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
    } else {
        foreach load [$net getITerms] {
            if {$load ne $iterm} {
                $load disconnect
                $load connect $branch
            }
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
    }
    lappend ::eco_nets $net $branch
    puts "flow: buffer at $macro/$pin"
}
