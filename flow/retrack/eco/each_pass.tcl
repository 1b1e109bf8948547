# Partition edits before each pass of the ECO route

set block [ord::get_db_block]

# Buffers at SRAM pins
# The resizer leaves the SRAMs' own slew and load limits (0.595 ns and
# 64 fF at slow) alone at their pins. Each input slower than 85% of the
# limit gets a buffer beside the pin, and each output that sees more than
# 85% of the load has its loads moved behind one. The margin covers the
# slow corner's wire capacitance, 12% above this session's extraction.
set dbu [$block getDbUnitsPerMicron]
set buffered 0
set next 0
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [string match *CLK [[$iterm getMTerm] getName]]} {
            continue
        }
        # a pin that a buffer of an earlier pass serves keeps it
        set served 0
        foreach other [$net getITerms] {
            if {[string match sram_pin_buffer_* [[$other getInst] getName]]} {
                set served 1
            }
        }
        if {$served} {
            continue
        }
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        set pin [sta::find_pin $pin_name]
        if {[$iterm isInputSignal]} {
            set slew [get_property $pin slew_max]
            if {$slew <= 0.85 * $::env(SRAM_PIN_SLEW_NS)} {
                continue
            }
            set reason [format "slew %.3f ns" $slew]
        } elseif {[$iterm isOutputSignal]} {
            sta::redirect_string_begin
            report_net -corner slow [get_full_name [get_nets -of_objects $pin]]
            set report [sta::redirect_string_end]
            if {![regexp {Total capacitance: ([^\n]*)} $report -> range]
                || ![regexp {([0-9.]+)\s*$} $range -> load]} {
                error "eco: no load read for $pin_name: $report"
            }
            if {$load <= 0.85 * $::env(SRAM_PIN_LOAD_PF)} {
                continue
            }
            set reason [format "load %.1f fF" [expr {$load * 1000}]]
        } else {
            continue
        }

        set box [$iterm getBBox]
        while {[$block findInst "sram_pin_buffer_$next"] ne "NULL"} {
            incr next
        }
        set name "sram_pin_buffer_$next"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
        $buffer setLocation [$box xMin] [expr {[$box yMin] - 6 * $dbu}]
        $buffer setPlacementStatus PLACED
        set branch [odb::dbNet_create $block "${name}_net"]

        # the buffer drives the input pin alone, or takes every load of the output
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $branch
        } else {
            foreach load [$net getITerms] {
                if {$load ne $iterm} {
                    $load disconnect
                    $load connect $branch
                }
            }
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch

        # keep the repair from rebuilding the pin's net round the buffer,
        # as the first pass of run R11 did (A_DIN[6] at 1.32 ns); the
        # buffer itself stays free, since the repair stops on a kept load
        # (RSZ-3006)
        $branch setDoNotTouch 1
        lappend ::eco_nets $net $branch
        incr buffered
        puts "flow: buffer at $pin_name, $reason"
    }
}
puts "flow: $buffered SRAM pins buffered"
