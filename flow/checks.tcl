# Flow checks that stop a stage

# Every timing endpoint must be constrained. A forwarded clock's own port
# is no endpoint.
proc check_constrained {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set errors [sta::check_timing_cmd 0 0 0 0 1 0 0]
    set count 0
    foreach error $errors {
        foreach object [lrange $error 1 end] {
            if {$object in $clock_ports} {
                puts "flow: $object carries a forwarded clock"
                continue
            }
            puts "flow: unconstrained $object"
            incr count
        }
    }
    if {$count > 0} {
        error "flow: $count unconstrained endpoints"
    }
    puts "flow: every endpoint is constrained"
}

# Every macro lies in the core, on the grid, fixed, and clear of the others.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set faults {}
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach other $macros {
            if {$other eq $inst || [$other getName] < $name} {
                continue
            }
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    foreach fault $faults {
        puts "flow: $fault"
    }
    if {[llength $faults] > 0} {
        error "flow: [llength $faults] illegal macros"
    }
    puts "flow: [llength $macros] macros are legal"
}

# Every supply pin of every instance is on a net.
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} {
                continue
            }
            if {[$iterm getNet] eq "NULL"} {
                puts "flow: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
                incr open
            }
        }
    }
    if {$open > 0} {
        error "flow: $open unconnected supply pins"
    }
    puts "flow: every supply pin is connected"
}
