# Top edits before each pass of the ECO route

# The top's SRAMs get the partition's pin buffers, at the same limits of the
# kit's SRAM views at slow (run R11: wave0 A_DOUT[11] at 69.3 fF against 64).
set ::env(SRAM_PIN_SLEW_NS) 0.5952
set ::env(SRAM_PIN_LOAD_PF) 0.064
set block [ord::get_db_block]
set earlier {}
foreach inst [$block getInsts] {
    if {[string match sram_pin_buffer_* [$inst getName]]} {
        dict set earlier [$inst getName] 1
    }
}
source flow/retrack/eco/each_pass.tcl

# The partition's SRAMs all have their pins below them. Move each new buffer
# of an SRAM whose pins face up (MX) to the same distance above its pin.
set dbu [$block getDbUnitsPerMicron]
foreach buffer [$block getInsts] {
    if {![string match sram_pin_buffer_* [$buffer getName]] || [dict exists $earlier [$buffer getName]]} {
        continue
    }
    foreach iterm [$buffer getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        foreach pin [$net getITerms] {
            set sram [$pin getInst]
            if {[string match RM_IHPSG13_* [[$sram getMaster] getName]] && [$sram getOrient] eq "MX"} {
                lassign [$buffer getLocation] x y
                $buffer setLocation $x [expr {[[$pin getBBox] yMax] + 6 * $dbu}]
            }
        }
    }
}
