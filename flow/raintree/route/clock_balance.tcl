# Clock balance with the partition

# The partition's registers sit about 2.4 ns behind its clock pin, while
# the top's registers sit about 2 ns behind the trunk and its SRAMs and
# clock gates hang on a short macro tree. The partition's pin is therefore
# fed straight from the trunk, and every other branch is delayed to the
# middle of the partition's register latencies. Only delay is added, as
# high in the tree as every sink below allows, so no sink ends up later
# than the target.

# Arrivals are taken without the derates, as in the partition's figure,
# and the constraints are read again at the end.
unset_timing_derate

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set balance_report [open $reports/7_cts_balance.txt w]

proc balance_note {line} {
    puts $::balance_report $line
    puts "flow: $line"
}

proc sta_pin {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
        error "clock: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return $pin
}

# latest rising edge at a pin after the clock's edge at its port, in ns,
# with that edge kept for the report
proc rise_arrival {iterm {transition rise}} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [[sta_pin $iterm] vertices] 0] $transition max]
    if {$path eq "NULL"} {
        return {}
    }
    set root [$path start_path]
    set ::arrival_edge [$root edge]
    return [expr {([$path arrival] - [$root arrival]) * 1e9}]
}

proc iterm_location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $::dbu}] \
                 [expr {double([$box yMin] + [$box yMax]) / 2 / $::dbu}]]
}

# Clock cells are walked through, registers and SRAMs are sinks, and
# anything else (the test clock muxes) is left alone.
proc clock_node_output {inst} {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} $master]} {
        return NULL
    }
    foreach name {X Y GCLK} {
        set output [$inst findITerm $name]
        if {$output ne "NULL"} {
            return $output
        }
    }
    return NULL
}

proc is_sink {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^sg13g2_s?df} [$master getName]]}]
}

proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Collect, for each load, the smallest delay that its sinks still need:
# the target less the latest sink's arrival.
# Below a test mux, the test clock is created at the mux's input, so the
# arrivals there count from it, and the offsets add the rising and falling
# arrivals of its driver. The falling one is 0.7 ns later at slow, since
# the clock pad's falling arc is slower.
proc measure_needs {net target {offsets {0.0 0.0}}} {
    set least {}
    foreach iterm [clock_loads $net] {
        set inst [$iterm getInst]
        if {[info exists ::balance_skip([$inst getName])]} {
            continue
        }
        set need {}
        set output [clock_node_output $inst]
        if {[lsearch -exact $::test_muxes $inst] >= 0} {
            if {[[$iterm getMTerm] getName] eq "A1"} {
                set driver [$net getFirstOutput]
                set test_offsets [list [rise_arrival $driver rise] [rise_arrival $driver fall]]
                set need [measure_needs [[$inst findITerm X] getNet] $target $test_offsets]
            }
        } elseif {$output ne "NULL"} {
            if {[$output getNet] ne "NULL"} {
                set need [measure_needs [$output getNet] $target $offsets]
            }
        } elseif {[is_sink $inst]} {
            set arrival [rise_arrival $iterm]
            if {$arrival ne {}} {
                set arrival [expr {$arrival + [lindex $offsets [expr {$::arrival_edge eq "v" ? 1 : 0}]]}]
                set need [expr {$target - $arrival}]
                set kind [expr {[[$inst getMaster] isBlock] ? "sram" : "register"}]
                if {$::arrival_edge eq "v"} {
                    set kind "falling-edge register"
                }
                dict lappend ::balance_arrivals $kind $arrival
            }
        }
        if {$need eq {}} {
            continue
        }
        set ::balance_need($iterm) $need
        if {$least eq {} || $need < $least} {
            set least $need
        }
    }
    return $least
}

# Put a chain of delay cells and buffers in front of one load, as close to
# the delay asked for as the two stages allow without passing it.
proc insert_delay {iterm delay} {
    if {$delay < $::env(CLOCK_BUFFER_STAGE_NS)} {
        return 0.0
    }
    set delay_stages [expr {int(floor($delay / $::env(CLOCK_DELAY_STAGE_NS)))}]
    set rest [expr {$delay - $delay_stages * $::env(CLOCK_DELAY_STAGE_NS)}]
    set buffer_stages [expr {int(floor($rest / $::env(CLOCK_BUFFER_STAGE_NS)))}]
    set location [iterm_location $iterm]
    set cells [concat [lrepeat $delay_stages $::env(CLOCK_DELAY_CELL)] [lrepeat $buffer_stages $::env(CLOCK_BUFFER_CELL)]]
    foreach cell $cells {
        set net_name [get_full_name [get_nets -of_objects [sta_pin $iterm]]]
        insert_buffer -buffer_cell $cell -net $net_name -load_pins [sta_pin $iterm] \
            -location $location -buffer_name clkbuf_balance
        [$iterm getNet] setSigType CLOCK
        incr ::balance_cells
    }
    return [expr {$delay_stages * $::env(CLOCK_DELAY_STAGE_NS) + $buffer_stages * $::env(CLOCK_BUFFER_STAGE_NS)}]
}

# Walk down from a net and add delay where the loads below still need it.
proc apply_needs {net added} {
    foreach iterm [clock_loads $net] {
        if {![info exists ::balance_need($iterm)]} {
            continue
        }
        set inst [$iterm getInst]
        set output [clock_node_output $inst]
        set extra [expr {$::balance_need($iterm) - $added}]
        set inserted [insert_delay $iterm $extra]
        if {$inserted > 0} {
            incr ::balance_points
        }
        if {$output ne "NULL"} {
            apply_needs [$output getNet] [expr {$added + $inserted}]
        }
    }
}

# register latency of the partition, from its clocked views
set file [open $::env(RETRACK_CLOCK_FILE)]
set words [regexp -all -inline {\S+} [read $file]]
close $file
if {[lindex $words 0] ne "clock_latency_slow" || [llength $words] != 9} {
    error "clock: $::env(RETRACK_CLOCK_FILE) is not understood"
}
set partition_min [lindex $words 4]
set partition_max [lindex $words 8]

# size up the inverters of the falling-edge flip-flops at the pads
foreach inst [$block getInsts] {
    if {![is_sink $inst] || [$inst findITerm CLK] eq "NULL"} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        continue
    }
    set inverter [[$net getFirstOutput] getInst]
    if {[string match sg13g2_inv_1 [[$inverter getMaster] getName]]} {
        $inverter swapMaster [[ord::get_db] findMaster sg13g2_inv_4]
        incr inverters
    }
}
balance_note "[expr {[info exists inverters] ? $inverters : 0}] clock inverters of falling-edge flip-flops sized to sg13g2_inv_4"

# feed the partition's clock pin from the end of the trunk
set partition_pin [[$block findInst $::env(RETRACK_INSTANCE)] findITerm clk]
set trunk_end [[$driver_trunk_end findITerm X] getNet]
$partition_pin disconnect
$partition_pin connect $trunk_end
insert_buffer -buffer_cell $::env(CTS_ROOT_BUF) -net [get_full_name [get_nets -of_objects [sta_pin $partition_pin]]] -load_pins [sta_pin $partition_pin] \
    -location [iterm_location $partition_pin] -buffer_name clkbuf_partition
[$partition_pin getNet] setSigType CLOCK
set ::balance_skip($::env(RETRACK_INSTANCE)) 1
set ::balance_skip([[[[$partition_pin getNet] getFirstOutput] getInst] getName]) 1

# The falling-edge flip-flops at the pads see the clock pad's slower falling
# arc, and the ends of the register tree lie far from them at the die's
# edge. They get a net of their own from the trunk, buffered on the way.
set pad_inverters {}
proc find_pad_inverters {net} {
    foreach iterm [clock_loads $net] {
        set inst [$iterm getInst]
        set output [clock_node_output $inst]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
            set sinks [lmap load [clock_loads [$output getNet]] {expr {[is_sink [$load getInst]] ? 1 : 0}}]
            if {[llength $sinks] > 0 && [lsearch $sinks 0] < 0} {
                lappend ::pad_inverters $iterm
                continue
            }
        }
        find_pad_inverters [$output getNet]
    }
}
find_pad_inverters $trunk_end
set pad_pins {}
foreach iterm $pad_inverters {
    $iterm disconnect
    $iterm connect $trunk_end
    lappend pad_pins [sta_pin $iterm]
}
lassign [$driver_trunk_end getLocation] trunk_x trunk_y
insert_buffer -buffer_cell $::env(CTS_ROOT_BUF) -net [get_full_name [get_nets -of_objects [lindex $pad_pins 0]]] \
    -load_pins $pad_pins -location [list [expr {double($trunk_x) / $dbu}] [expr {double($trunk_y) / $dbu}]] \
    -buffer_name clkbuf_pads -net_name clk_pads
[[lindex $pad_inverters 0] getNet] setSigType CLOCK

# Split them into groups of at most 8 in the order of their angle round
# the core's centre, each behind a buffer at its middle, since the kit's
# fanout limit of 8 binds the clock too.
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set ordered {}
foreach iterm $pad_inverters {
    lassign [iterm_location $iterm] x y
    lappend ordered [list [expr {atan2($y * $dbu - $centre_y, $x * $dbu - $centre_x)}] $iterm $x $y]
}
set ordered [lsort -real -index 0 $ordered]
set groups [expr {int(ceil([llength $ordered] / 8.0))}]
set size [expr {int(ceil([llength $ordered] / double($groups)))}]
for {set first 0} {$first < [llength $ordered]} {incr first $size} {
    set group [lrange $ordered $first [expr {$first + $size - 1}]]
    set pins [lmap entry $group {sta_pin [lindex $entry 1]}]
    set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 3}]] / [llength $group]}]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name [get_nets -of_objects [lindex $pins 0]]] \
        -load_pins $pins -location [list $x $y] -buffer_name clkbuf_pads_group
    [[lindex $group 0 1] getNet] setSigType CLOCK
}
repair_clock_nets
balance_note "[llength $pad_inverters] inverters of falling-edge flip-flops fed from the trunk on a net of their own, in $groups groups"

# The test clock muxes' clk inputs hung on a leaf of the register tree, so
# in shift mode the ADC capture flip-flops came 1.5 ns after the other port
# registers (run R11). Each is fed from the trunk end instead, and the
# balance below delays it to the target in front of that input alone, so
# that the ADC and command trees keep their own timing in normal operation.
set ::test_muxes {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
        continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
        continue
    }
    set test_input [$inst findITerm A1]
    $test_input disconnect
    $test_input connect $trunk_end
    insert_buffer -buffer_cell $::env(CLOCK_BUFFER_CELL) -net [get_full_name [get_nets -of_objects [sta_pin $test_input]]] \
        -load_pins [sta_pin $test_input] -location [iterm_location $test_input] \
        -buffer_name clkbuf_test_mux -net_name clk_test_mux
    [$test_input getNet] setSigType CLOCK
    lappend ::test_muxes $inst
}
if {[llength $::test_muxes] == 0} {
    error "clock: no test clock mux found on a clock net"
}
balance_note "[llength $::test_muxes] test clock muxes fed from the trunk end"

# Split every clock net of more than 8 loads into groups along its longer
# side, each behind a buffer at its middle. The tree builder left 16 ADC
# capture flip-flops on one buffer (run R11), over the kit's fanout limit.
proc split_clock_net {net limit} {
    set loads [clock_loads $net]
    if {[llength $loads] <= $limit} {
        return 0
    }
    set points {}
    foreach iterm $loads {
        lappend points [concat [list $iterm] [iterm_location $iterm]]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set points [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
    set groups [expr {int(ceil([llength $points] / double($limit)))}]
    set size [expr {int(ceil([llength $points] / double($groups)))}]
    for {set first 0} {$first < [llength $points]} {incr first $size} {
        set group [lrange $points $first [expr {$first + $size - 1}]]
        set pins [lmap point $group {sta_pin [lindex $point 0]}]
        set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / [llength $group]}]
        incr ::split_count
        insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name [get_nets -of_objects [lindex $pins 0]]] \
            -load_pins $pins -location [list $x $y] \
            -buffer_name clkbuf_split_$::split_count -net_name clk_split_$::split_count
        [[lindex $group 0 0] getNet] setSigType CLOCK
    }
    return 1
}
set ::split_count 0
set split_nets 0
set changed 1
while {$changed} {
    set changed 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getFirstOutput] eq "NULL"} {
            continue
        }
        if {[[[$net getFirstOutput] getInst] getMaster] ne "NULL" && [split_clock_net $net 8]} {
            incr split_nets
            set changed 1
        }
    }
}
repair_clock_nets
balance_note "$split_nets clock nets over 8 loads split behind $::split_count buffers"

# two passes, the second on the arrivals that the first gave, then a
# measurement alone
set ::balance_cells 0
foreach pass {1 2 3} {
    estimate_parasitics -placement
    foreach inst $::test_muxes {
        set_case_analysis 1 [get_pins [$inst getName]/S]
    }
    sta::find_timing_cmd 1
    set partition_arrival [rise_arrival $partition_pin]
    set target [expr {$partition_arrival + ($partition_min + $partition_max) / 2}]
    array unset ::balance_need
    set ::balance_arrivals [dict create]
    set ::balance_points 0
    set least [measure_needs $trunk_end $target]
    if {$pass < 3} {
        apply_needs $trunk_end 0.0
    }
    balance_note [format "pass %d: partition pin at %.3f ns, its registers %.3f to %.3f ns behind it, target %.3f ns,\
        least need %.3f ns, delay added at %d points" $pass $partition_arrival $partition_min $partition_max \
        $target $least $::balance_points]
    foreach inst $::test_muxes {
        unset_case_analysis [get_pins [$inst getName]/S]
    }
}
balance_note "$::balance_cells delay cells and buffers added"

# sinks by kind after the balance, against the partition's registers
dict for {kind arrivals} $::balance_arrivals {
    set sorted [lsort -real $arrivals]
    balance_note [format "%s clock pins %d at %.3f to %.3f ns" $kind [llength $sorted] [lindex $sorted 0] [lindex $sorted end]]
}
balance_note [format "partition registers at %.3f to %.3f ns" [expr {$partition_arrival + $partition_min}] \
    [expr {$partition_arrival + $partition_max}]]
close $balance_report

# read the constraints again, since the port budgets follow the tree
read_constraints
set_propagated_clock [all_clocks]
