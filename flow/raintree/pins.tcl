# Forwarded outputs at their pads

# Fix each flip-flop that drives a res_* or rg_* pad in the row in front of
# that pad, so that the forwarded clocks and their data leave from one
# cluster per pad group with equal, short wires to the pads.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set inset [expr {8 * $dbu}]

proc output_flop {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        set pad [$iterm getInst]
        if {[[$pad getMaster] isPad]} {
            set driver [[[$pad findITerm c2p] getNet] getFirstOutput]
            set flop [$driver getInst]
            if {![string match sg13g2_sdf* [[$flop getMaster] getName]]} {
                error "pins: port $port is driven by [$flop getName], not a flip-flop"
            }
            return [list $pad $flop]
        }
    }
    error "pins: no pad on port $port"
}

set ports {res_clk res_valid rg_clk rg_strobe}
foreach {name width} {res_data 8 rg_data 12} {
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend ports "$name\[$bit\]"
    }
}

set fixed_boxes {}
foreach port $ports {
    lassign [output_flop $port] pad flop
    set pin [[$pad findITerm c2p] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set width [[$flop getMaster] getWidth]

    # the pad's own core edge, one inset inward, and inside the core's span
    if {$y <= [$core yMin]} {
        set y [expr {[$core yMin] + $inset}]
        set x [expr {$x - $width / 2}]
    } elseif {$y >= [$core yMax]} {
        set y [expr {[$core yMax] - $inset - $row_height}]
        set x [expr {$x - $width / 2}]
    } elseif {$x <= [$core xMin]} {
        set x [expr {[$core xMin] + $inset}]
    } else {
        set x [expr {[$core xMax] - $inset - $width}]
    }
    set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset - $width)}]
    set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset - $row_height)}]

    # step inward past any macro in front of the pad
    set clearance [expr {45 * $dbu}]
    set height $row_height
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        set box [$macro getBBox]
        if {$x + $width <= [$box xMin] - $clearance || $x >= [$box xMax] + $clearance ||
            $y + $height <= [$box yMin] - $clearance || $y >= [$box yMax] + $clearance} {
            continue
        }
        if {$y <= [$core yMin] + $inset} {
            set y [expr {[$box yMax] + $clearance}]
        } elseif {$y >= [$core yMax] - $inset - $height} {
            set y [expr {[$box yMin] - $clearance - $height}]
        } elseif {$x <= [$core xMin] + $inset} {
            set x [expr {[$box xMax] + $clearance}]
        } else {
            set x [expr {[$box xMin] - $clearance - $width}]
        }
    }

    # snap to a site of the nearest row, in that row's orientation, and step
    # towards the core's middle past a flip-flop already fixed there, as at
    # a corner where two edges' pads meet
    set along [expr {$y <= [$core yMin] + $inset || $y >= [$core yMax] - $inset - $row_height}]
    set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
    set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
    for {set step 0} {1} {incr step} {
        set best ""
        foreach candidate [$block getRows] {
            set box [$candidate getBBox]
            if {$x >= [$box xMin] && $x + $width <= [$box xMax]
                    && ($best eq "" || abs([$box yMin] - $y) < abs([[$best getBBox] yMin] - $y))} {
                set best $candidate
            }
        }
        if {$best eq ""} {
            error "pins: no row under [$flop getName]"
        }
        lassign [$best getOrigin] origin_x origin_y
        set spot_x [expr {$origin_x + int(($x - $origin_x) / $site_width) * $site_width}]
        set taken 0
        foreach other $fixed_boxes {
            lassign $other x0 y0 x1 y1
            if {$spot_x < $x1 && $x0 < $spot_x + $width && $origin_y < $y1 && $y0 < $origin_y + $row_height} {
                set taken 1
            }
        }
        if {!$taken} {
            break
        }
        if {$step > 20} {
            error "pins: no free spot for [$flop getName]"
        }
        if {$along} {
            set x [expr {$x + ($x > $middle_x ? -1 : 1) * ($width + $site_width)}]
        } else {
            set y [expr {$origin_y + ($origin_y > $middle_y ? -1 : 1) * $row_height}]
        }
    }
    lappend fixed_boxes [list $spot_x $origin_y [expr {$spot_x + $width}] [expr {$origin_y + $row_height}]]
    $flop setOrient [$best getOrient]
    $flop setLocation $spot_x $origin_y
    $flop setPlacementStatus FIRM
    puts [format "flow: %s at %.1f %.1f for %s" [$flop getName] \
        [expr {double([lindex [$flop getLocation] 0]) / $dbu}] [expr {double([lindex [$flop getLocation] 1]) / $dbu}] $port]
}
