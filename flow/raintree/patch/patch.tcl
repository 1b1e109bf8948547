# Functional ECO of the routed top

source flow/load.tcl
source flow/checks.tcl
set ::clock_tree_built 1
open_stage final/6_final
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set stage 11_patch
set patch $build/patch
set most_cells 100
set most_loads 8

# where every cell stands before the patch
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# registers by their names without the mapper's suffix
set registers [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] ne "NULL" && [[$inst getMaster] isCore]} {
        regsub {\$_[A-Z0-9_]+_$} [string map {\\[ [ \\] ]} [$inst getName]] {} base
        dict set registers $base $inst
    }
}

# let the router follow every change from here
global_route -start_incremental

# cone inputs, new cells and nets, and the nets whose wires change
set ::touched [dict create]
set ::new_cells [dict create]
set ::new_nets [dict create]
set ::patched_pins [dict create]
set ::old_nets [dict create]
proc touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set ::touched [$net getName] $net
    }
}
proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}
proc layout_net {ref} {
    set block [ord::get_db_block]
    lassign $ref kind name pin
    switch $kind {
        new {
            return [dict get $::new_nets $name]
        }
        register {
            if {![dict exists $::registers $name]} {
                error "patch: no register $name in the layout"
            }
            set iterm [[dict get $::registers $name] findITerm $pin]
        }
        pin {
            set inst [$block findInst [escaped $name]]
            if {$inst eq "NULL"} {
                error "patch: no instance $name in the layout"
            }
            set iterm [$inst findITerm $pin]
        }
        net {
            set net [$block findNet [escaped $name]]
            if {$net eq "NULL"} {
                error "patch: no net $name in the layout"
            }
            return $net
        }
        tie {
            set master [expr {$name ? "sg13g2_tiehi" : "sg13g2_tielo"}]
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_patch_tie_[dict size $::new_cells]]
            dict set ::new_cells [$inst getName] $inst
            set net [odb::dbNet_create $block eco_patch_tie_net_[dict size $::new_cells]]
            [$inst findITerm [expr {$name ? "L_HI" : "L_LO"}]] connect $net
            return $net
        }
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block eco_patch_[string map {/ _} [[$iterm getInst] getName]]_$pin]
        $iterm connect $net
    }
    return $net
}

# the cones, from the new RTL's netlist
set ::plan_cells [dict create]
proc patch_net {id} {
    set net [odb::dbNet_create [ord::get_db_block] eco_patch_net_$id]
    dict set ::new_nets $id $net
}
proc patch_cell {id master} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] eco_patch_$id]
    dict set ::new_cells [$inst getName] $inst
    dict set ::plan_cells $id $inst
}
proc patch_register {base master name} {
    if {![dict exists $::registers $base]} {
        set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] [escaped $name]]
        dict set ::new_cells $name $inst
        dict set ::registers $base $inst
        puts "patch: new register $name ($master)"
    }
}
proc patch_pin {kind id pin ref} {
    if {$kind eq "cell"} {
        set iterm [[dict get $::plan_cells $id] findITerm $pin]
    } else {
        set iterm [[dict get $::registers $id] findITerm $pin]
        dict set ::patched_pins [list [[dict get $::registers $id] getName] $pin] 1
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            dict set ::old_nets [$old getName] $old
            touch $old
            $iterm disconnect
        }
    }
    $iterm connect [layout_net $ref]
}
source $patch/plan.tcl
puts "patch: [dict size $::new_cells] cells from the plan"

# clock the new registers as their neighbours on the same edge
foreach {name neighbour} {u_core/u_rg_tx/last_word u_core/u_rg_tx/rg_strobe} {
    set clock [[[dict get $registers $neighbour] findITerm CLK] getNet]
    [[dict get $registers $name] findITerm CLK] connect $clock
}

# remove what the old cones leave unloaded
set removed [dict create]
set empty_nets {}
set queue [dict values $::old_nets]
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[loads $net] > 0 || [$net isSpecial]} {
        continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    foreach inst $drivers {
        set master [$inst getMaster]
        if {![$master isCore] || [$inst findITerm CLK] ne "NULL" || [$inst isDoNotTouch]} {
            continue
        }
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]] > 0} {
                set used 1
            }
        }
        if {$used} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && ![$input isSpecial]} {
                touch $input
                lappend queue $input
            }
        }
        dict set removed [$inst getName] [$master getName]
        odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset ::touched [$net getName]
        lappend empty_nets $net
    }
}
puts "patch: [dict size $removed] cells of the old cones removed"

# Put each cell that drives a single load beside that load, back from the
# registers' pins, so that a weak cell never drives a long wire. Each other
# cell starts at the mean of the placed cells it joins.
proc single_load {inst} {
    set load ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isInputSignal]} {
                if {$load ne ""} {
                    return ""
                }
                set load [$other getInst]
            }
        }
    }
    return $load
}
set anchored [dict create]
for {set changed 1} {$changed} {} {
    set changed 0
    dict for {name inst} $::new_cells {
        if {[dict exists $anchored $name]} {
            continue
        }
        set load [single_load $inst]
        if {$load eq "" || [$load getPlacementStatus] eq "NONE"} {
            continue
        }
        if {![dict exists $::new_cells [$load getName]] || [dict exists $anchored [$load getName]]} {
            $inst setLocation {*}[$load getLocation]
            $inst setPlacementStatus PLACED
            dict set anchored $name 1
            set changed 1
        }
    }
}
puts "patch: [dict size $anchored] cells beside their single load"
proc joined_places {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell ne $inst && [$cell getPlacementStatus] ne "NONE"} {
                lappend points [$cell getLocation]
            }
        }
    }
    return $points
}
for {set round 0} {$round < 4} {incr round} {
    dict for {name inst} $::new_cells {
        if {[dict exists $anchored $name]} {
            continue
        }
        set points [joined_places $inst]
        if {[llength $points] == 0} {
            continue
        }
        set x 0
        set y 0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
        $inst setPlacementStatus PLACED
    }
}

# A static input is taken from the copy of its net behind buffers that lies
# nearest to the new cell and can drive one more load, not from the head
# of a long net. Every other input keeps the net that the plan names, so
# that no path gains the delay of a buffer tree.
proc buffer_copies {net} {
    set copies [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]
            && ![dict exists $::new_cells [$inst getName]]} {
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend copies {*}[buffer_copies $output]
            }
        }
    }
    return $copies
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
set static_nets [lmap line [split [exec cat flow/raintree/patch/registers.txt] "\n"] {
    if {[lindex $line 0] ne "static"} continue
    lindex $line 1
}]
dict for {name inst} $::new_cells {
    lassign [$inst getLocation] x y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [lsearch -exact $static_nets [$net getName]] < 0} {
            continue
        }
        set best $net
        set best_distance 1e12
        foreach copy [buffer_copies $net] {
            set driver [driver_of $copy]
            if {$driver eq "" || ($copy ne $net && [loads $copy] >= $most_loads)} {
                continue
            }
            lassign [$driver getLocation] driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$distance < $best_distance} {
                set best $copy
                set best_distance $distance
            }
        }
        if {$best ne $net} {
            $iterm disconnect
            $iterm connect $best
            puts "patch: [$inst getName]/[[$iterm getMTerm] getName] takes [$best getName] for [$net getName]"
        }
    }
}

# new buffers, each with its output net
set far 400000
set upsize 200000
proc new_buffer {master x y} {
    set block [ord::get_db_block]
    set name eco_patch_buffer_[dict size $::new_cells]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    dict set ::new_cells $name $buffer
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm X] connect $output
    return $buffer
}

# The forwarded clocks' dividers drive their pads. The patch's loads on
# them hang behind a strong buffer beside the divider, so that the clocks'
# own nets gain no more than a short stub.
set tap_nets [lmap line [split [exec cat flow/raintree/patch/registers.txt] "\n"] {
    if {[lindex $line 0] ne "tap"} continue
    lindex $line 1
}]
foreach name $tap_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "patch: no net $name to tap"
    }
    set moved {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [dict exists $::new_cells [[$iterm getInst] getName]]} {
            lappend moved $iterm
        }
    }
    if {[llength $moved] == 0} {
        continue
    }
    lassign [[driver_of $net] getLocation] x y
    set tap [new_buffer sg13g2_buf_16 $x $y]
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect [[$tap findITerm X] getNet]
    }
    [$tap findITerm A] connect $net
    puts "patch: $name tapped beside its driver for [llength $moved] loads"
}

# Buffer the nets that the patch loads. Within the fanout limit, a new
# driver whose loads lie far apart is upsized where the kit has a stronger
# cell, and drives them through a strong buffer beside it where they lie
# farther still. Above the limit the patch's loads go in groups of
# neighbours along the pad row that they follow, each behind a buffer of its
# own, through a strong buffer beside a far driver. Loads that were there
# before stay on the driver.
proc stronger_master {master} {
    set name [$master getName]
    foreach {weak strong} {sg13g2_inv_1 sg13g2_inv_4 sg13g2_inv_2 sg13g2_inv_4 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2} {
        if {$name eq $weak} {
            return $strong
        }
    }
    if {[regsub {_1$} $name {_2} strong] && [[ord::get_db] findMaster $strong] ne "NULL"} {
        return $strong
    }
    return ""
}
proc buffer_net {net} {
    set driver [driver_of $net]
    lassign [$driver getLocation] driver_x driver_y
    set fixed 0
    set sinks {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[dict exists $::new_cells [$inst getName]] || [dict exists $::patched_pins [list [$inst getName] [[$iterm getMTerm] getName]]]} {
            lassign [$inst getLocation] x y
            lappend sinks [list $iterm $x $y]
        } else {
            incr fixed
        }
    }
    if {[llength $sinks] == 0} {
        return
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set reach [expr {max([tcl::mathfunc::max {*}$xs] - $driver_x, $driver_x - [tcl::mathfunc::min {*}$xs])
                     + max([tcl::mathfunc::max {*}$ys] - $driver_y, $driver_y - [tcl::mathfunc::min {*}$ys])}]
    set existing [expr {![dict exists $::new_cells [$driver getName]]}]
    set count [expr {$fixed + [llength $sinks]}]

    # within the fanout limit: a stronger cell, or a strong buffer, for a far reach
    if {$count <= $::most_loads} {
        if {$existing || $count < 2 || $reach < $::upsize || [[$driver getMaster] getName] eq "sg13g2_buf_16"} {
            return
        }
        set stronger [stronger_master [$driver getMaster]]
        if {$stronger ne "" && $reach < $::far} {
            $driver swapMaster [[ord::get_db] findMaster $stronger]
            puts "patch: [$driver getName] drives [$net getName] over [expr {$reach / 1000}] um as $stronger"
            return
        }
        if {$reach < $::far} {
            return
        }
        set trunk [new_buffer sg13g2_buf_16 $driver_x $driver_y]
        foreach sink $sinks {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect [[$trunk findITerm X] getNet]
        }
        [$trunk findITerm A] connect $net
        puts "patch: [$net getName] reaches [expr {$reach / 1000}] um, behind a strong buffer"
        return
    }

    # above it: groups behind buffers, and a strong buffer that also drives
    # as many loads as it has room for where the driver is far
    set source $net
    set direct 0
    set groups [expr {($count + $::most_loads - 1) / $::most_loads}]
    if {$reach >= $::far} {
        set trunk [new_buffer sg13g2_buf_16 $driver_x $driver_y]
        [$trunk findITerm A] connect $net
        set source [[$trunk findITerm X] getNet]
        set fixed 0
        for {set groups 1} {[llength $sinks] - ($::most_loads - $groups) > $::most_loads * $groups} {incr groups} {}
        set direct [expr {max(0, min([llength $sinks] - $groups, $::most_loads - $groups))}]
        set direct [expr {max($direct, [llength $sinks] - $::most_loads * $groups)}]
    }
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sinks [lsort -integer -index [expr {$spread_x >= $spread_y ? 1 : 2}] $sinks]
    foreach sink [lrange $sinks 0 [expr {$direct - 1}]] {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $source
    }
    set sinks [lrange $sinks $direct end]
    set size [expr {([llength $sinks] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $sinks [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        if {[llength $members] == 0} {
            continue
        }
        set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]]] / [llength $members])}]
        set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]]] / [llength $members])}]
        set buffer [new_buffer sg13g2_buf_8 $x $y]
        [$buffer findITerm A] connect $source
        foreach member $members {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect [[$buffer findITerm X] getNet]
        }
    }
    puts "patch: [$net getName] reaches [expr {$reach / 1000}] um, $groups groups of at most $size loads\
        and $direct on [expr {$source ne $net ? "a strong buffer" : "the driver"}]"
}
set loaded [dict create]
dict for {name inst} $::new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [driver_of $net] ne ""} {
            dict set loaded [$net getName] $net
        }
    }
}
dict for {pin flag} $::patched_pins {
    set net [[[[ord::get_db_block] findInst [lindex $pin 0]] findITerm [lindex $pin 1]] getNet]
    if {[$net getSigType] eq "SIGNAL"} {
        dict set loaded [$net getName] $net
    }
}
foreach net [dict values $loaded] {
    buffer_net $net
}
dict for {name inst} $::new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [loads $net] > $most_loads} {
            error "patch: [$net getName] drives [loads $net] loads"
        }
    }
}

# stop before routing if the patch has grown past its bound
puts "patch: [dict size $::new_cells] cells added, [dict size $removed] removed"
if {[dict size $::new_cells] > $most_cells} {
    error "patch: [dict size $::new_cells] cells added, more than $most_cells"
}

# Put each new cell in the nearest run of fill wide enough for it, so that
# no other cell moves. A place whose ends meet fill boundaries is preferred,
# since it needs no new fill.
set fill [dict create]
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        dict lappend fill $y [list $x [[$inst getMaster] getWidth] $inst]
    }
}
set rows [lsort -integer [dict keys $fill]]
set row_height 3780
set fill_removed [dict create]
set fill_added 0
proc add_fill {x y width orient} {
    while {$width > 0} {
        set master [expr {$width >= 960 ? "sg13g2_fill_2" : "sg13g2_fill_1"}]
        set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] eco_patch_fill_$::fill_added]
        incr ::fill_added
        $cell setOrient $orient
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        set step [[$cell getMaster] getWidth]
        dict lappend ::fill $y [list $x $step $cell]
        set x [expr {$x + $step}]
        set width [expr {$width - $step}]
    }
}
proc place_in_fill {inst} {
    lassign [$inst getLocation] target_x target_y
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach y $::rows {
        if {abs($y - $target_y) > 40 * $::row_height} {
            continue
        }
        set pieces [lsort -integer -index 0 [dict get $::fill $y]]
        set count [llength $pieces]
        for {set first 0} {$first < $count} {incr first} {
            set x [lindex $pieces $first 0]
            set cost [expr {abs($x + $width / 2 - $target_x) + abs($y - $target_y)}]
            if {$best ne "" && $cost >= [lindex $best 0]} {
                continue
            }
            set end $x
            set last $first
            while {$last < $count && [lindex $pieces $last 0] == $end && $end < $x + $width} {
                set end [expr {$end + [lindex $pieces $last 1]}]
                incr last
            }
            if {$end < $x + $width} {
                continue
            }
            if {$end > $x + $width} {
                set cost [expr {$cost + 20000}]
            }
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $x $y]
            }
        }
    }
    if {$best eq ""} {
        error "patch: no fill wide enough near [$inst getName]"
    }
    lassign $best cost x y
    set kept {}
    set high [expr {$x + $width}]
    set orient R0
    foreach piece [dict get $::fill $y] {
        lassign $piece piece_x step cell
        if {$piece_x < $x + $width && $piece_x + $step > $x} {
            set high [expr {max($high, $piece_x + $step)}]
            set orient [$cell getOrient]
            if {![string match eco_patch_fill_* [$cell getName]]} {
                dict set ::fill_removed [$cell getName] [[$cell getMaster] getName]
            }
            odb::dbInst_destroy $cell
        } else {
            lappend kept $piece
        }
    }
    dict set ::fill $y $kept
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    add_fill [expr {$x + $width}] $y [expr {$high - $x - $width}] $orient
}
dict for {name inst} $::new_cells {
    place_in_fill $inst
}
puts "patch: [dict size $fill_removed] fill cells removed, $fill_added added"
global_connect
check_placement -verbose

# route again every net that gained or lost a pin
dict for {name inst} $::new_cells {
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}
dict for {pin flag} $::patched_pins {
    touch [[[[ord::get_db_block] findInst [lindex $pin 0]] findITerm [lindex $pin 1]] getNet]
}
foreach net [dict values $::touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "patch: [dict size $::touched] nets to route"

# The detailed router repairs round the new wires by moving pieces of the
# clock trunks beside them, and it left two trunks open that way (run P3).
# A trunk whose wire changed although the patch left it alone is routed
# again whole.
proc wire_size {net} {
    set wire [$net getWire]
    return [expr {$wire eq "NULL" ? -1 : [$wire count]}]
}
set trunks [dict create]
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && ![dict exists $::touched [$net getName]]} {
        dict set trunks [$net getName] [list $net [wire_size $net]]
    }
}
proc route_again {} {
    global reports stage
    detailed_route -output_drc $reports/${stage}_drc.rpt -droute_end_iter 64 -verbose 1
    for {set round 1} {$round <= 2} {incr round} {
        set moved {}
        dict for {name entry} $::trunks {
            lassign $entry net size
            if {[wire_size $net] != $size} {
                lappend moved $net
            }
        }
        if {[llength $moved] == 0} {
            return
        }
        puts "patch: [llength $moved] clock trunks moved by the router, routed again: [lmap net $moved {$net getName}]"
        global_route -start_incremental
        foreach net $moved {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            touch $net
            dict unset ::trunks [$net getName]
        }
        global_route -end_incremental
        detailed_route -output_drc $reports/${stage}_drc.rpt -droute_end_iter 64 -verbose 1
        foreach net $moved {
            dict set ::trunks [$net getName] [list $net [wire_size $net]]
        }
    }
}
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt
route_again

# Put a diode in fill beside the first pin that check_antennas names on each
# net, since the repair's own legalizer finds no room among the fill
# (DPL-0036, run P2).
proc violations {report} {
    set pins [dict create]
    set net ""
    set pin ""
    foreach line [split [exec cat $report] "\n"] {
        if {[regexp {^Net:\s+(\S+)} $line -> net]} {
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+)} $line -> inst name]} {
            set pin [list $inst $name]
        } elseif {[string match "*(VIOLATED)*" $line] && $pin ne "" && ![dict exists $pins $net]} {
            dict set pins $net $pin
        }
    }
    return $pins
}
for {set round 1} {$round <= 3 && [check_antennas -report_file $reports/${stage}_antennas_$round.txt] > 0} {incr round} {
    set pins [violations $reports/${stage}_antennas_$round.txt]
    puts "patch: antenna round $round, [dict size $pins] nets"
    global_route -start_incremental
    set diode_nets [dict create]
    dict for {name pin} $pins {
        set inst [$block findInst [lindex $pin 0]]
        if {$inst eq "NULL"} {
            error "patch: no instance [lindex $pin 0] named by check_antennas"
        }
        set net [[$inst findITerm [lindex $pin 1]] getNet]
        set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] eco_patch_diode_[dict size $::new_cells]]
        dict set ::new_cells [$diode getName] $diode
        $diode setLocation {*}[$inst getLocation]
        place_in_fill $diode
        [$diode findITerm A] connect $net
        dict set diode_nets [$net getName] $net
        touch $net
    }
    foreach net [dict values $diode_nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    global_connect
    check_placement -verbose
    route_again
}
check_antennas -report_file $reports/${stage}_antennas.txt

# what the patch changed
set counts [dict create added 0 removed 0 resized 0 moved 0]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        dict incr counts added
    } else {
        lassign [dict get $before $name] x y orient master
        if {[[$inst getMaster] getName] ne $master} {
            dict incr counts resized
        } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
            dict incr counts moved
        }
    }
}
dict for {name place} $before {
    if {[$block findInst $name] eq "NULL"} {
        dict incr counts removed
    }
}
set drc_count 0
if {[file exists $reports/${stage}_drc.rpt]} {
    set drc_count [llength [regexp -all -inline -line {^\s*violation type} [exec cat $reports/${stage}_drc.rpt]]]
}
set report [open $reports/${stage}.txt w]
puts $report "logic_cells_added [dict size $::new_cells]"
puts $report "logic_cells_removed [dict size $removed]"
puts $report "fill_cells_removed [dict size $fill_removed]"
puts $report "fill_cells_added $fill_added"
dict for {key value} $counts {
    puts $report "cells_$key $value"
}
puts $report "nets_rerouted [dict size $::touched]"
puts $report "drc_violations $drc_count"
puts $report "antenna_nets [check_antennas]"
close $report
puts [exec cat $reports/${stage}.txt]
set removed_list [open $reports/${stage}_removed.txt w]
dict for {name master} $removed {
    puts $removed_list "$name $master"
}
close $removed_list

# The nets that the removed cells left empty are dropped in a session of
# their own, since dropping them here stops the tool (run P1).
save_image -resolution 2.0 $reports/$stage.png
save_stage $stage
