# Scan chains by location

set band_height 60.0

# Q net of a flip-flop, made when the flop has no load yet
proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# Drive an output port from a net in place of the tie cell that held it.
proc drive_port {name net} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    set old_net [$port getNet]
    set ties {}
    foreach iterm [$old_net getITerms] {
        set inst [$iterm getInst]
        if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
            error "stitch: port $name is driven by [$inst getName], not a tie cell"
        }
        lappend ties $inst
    }
    foreach inst $ties {
        odb::dbInst_destroy $inst
    }
    $port disconnect
    odb::dbNet_destroy $old_net
    $port connect $net
}

# Clock edge of a flip-flop: falling when an inverter drives its clock pin,
# as synthesis builds every falling-edge flip-flop on this kit.
proc falling_edge {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        error "stitch: [$inst getName] has no clock"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 0
    }
    return [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]
}

# Order the scan flip-flops along a serpentine of horizontal bands and cut
# them into equal runs, one a chain, so that every link is short. Each
# chain starts on its net in starts and ends on the port or flip-flop in ends.
# Falling-edge flip-flops lead each chain: a falling-edge flip-flop that
# follows a rising one takes the value that the rising one took half a cycle
# before, so it would hold no bit of its own. Only the link into a
# falling-edge ending flip-flop is of that kind.
proc stitch_chains {starts ends ending_flops} {
    global band_height
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # every scan flip-flop that does not end a chain, by edge, in serpentine order
    set by_edge {0 {} 1 {}}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || $inst in $ending_flops} {
            continue
        }
        lassign [$inst getLocation] x y
        set band [expr {int($y / ($band_height * $dbu))}]
        set key [expr {$band % 2 ? -$x : $x}]
        dict lappend by_edge [falling_edge $inst] [list $band $key $inst]
    }
    foreach edge {0 1} {
        dict set by_edge $edge [lsort -integer -index 0 [lsort -integer -index 1 [dict get $by_edge $edge]]]
    }

    set chains [llength $starts]
    for {set chain 0} {$chain < $chains} {incr chain} {
        # this chain's share of the falling-edge flops, then of the rising
        set members {}
        foreach edge {1 0} {
            set flops [dict get $by_edge $edge]
            set total [llength $flops]
            set first [expr {$chain * $total / $chains}]
            set last [expr {($chain + 1) * $total / $chains - 1}]
            lappend counts($edge) [expr {$last - $first + 1}]
            set members [concat $members [lrange $flops $first $last]]
        }
        set net [lindex $starts $chain]
        foreach entry $members {
            set inst [lindex $entry 2]
            set scan_data [$inst findITerm SCD]
            $scan_data disconnect
            $scan_data connect $net
            set net [output_net $inst]
        }

        # close the chain on its port or its last flip-flop
        lassign [lindex $ends $chain] kind object
        if {$kind eq "port"} {
            drive_port $object $net
        } else {
            set scan_data [$object findITerm SCD]
            $scan_data disconnect
            $scan_data connect $net
        }
        puts "flow: chain $chain holds [expr {[llength $members] + ($kind eq "port" ? 0 : 1)}] flip-flops,\
            [lindex $counts(1) end] falling-edge first"
    }
}
