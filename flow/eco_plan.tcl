# ECO change list from the extracted parasitics

source flow/load.tcl
set ::clock_tree_built 1
open_stage $::env(ECO_SOURCE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The extracted wires stand for every net that the repair leaves alone, at
# each corner's capacitance, with sign-off's 5% derate. Estimating from the
# placement first leaves a state that the repair refuses once the SPEF is
# read (EST-0104), so a net that the repair changes has no wire load until
# it is routed, and the margins cover it.
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the level's own edits, as the routed session makes them
set ::eco_nets {}
if {$::env(ECO_PASS) > 1 && [file exists flow/$level/route/forwarded.tcl]} {
    source flow/$level/route/forwarded.tcl
}
foreach script {edits each_pass added_cells} {
    if {($::env(ECO_PASS) == 1 || $script eq "each_pass") && [file exists flow/$level/eco/$script.tcl]} {
        source flow/$level/eco/$script.tcl
    }
}

# instances, nets and connections as they stand
proc snapshot {} {
    set block [ord::get_db_block]
    set insts [dict create]
    set pins [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        dict set insts $name [[$inst getMaster] getName]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set pins [list $name [[$iterm getMTerm] getName]] [$net getName]
            }
        }
    }
    set nets [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set nets [$net getName] [$net getSigType]
        }
    }
    return [list $insts $pins $nets]
}

# worst endpoints before the repair, to be read again after it
proc worst_endpoints {kind count} {
    set endpoints {}
    foreach path [find_timing_paths -path_delay $kind -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        if {[get_property $path slack] < 0.1} {
            lappend endpoints [get_property $path endpoint]
        }
    }
    return $endpoints
}
proc report_endpoints {label kind endpoints} {
    foreach endpoint $endpoints {
        set path [lindex [find_timing_paths -path_delay $kind -to $endpoint] 0]
        puts [format "eco: %s %s %-60s %8.3f" $label $kind [get_full_name $endpoint] [get_property $path slack]]
    }
}

puts "eco: timing on the extracted parasitics, before the repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
set setup_endpoints [worst_endpoints max 10]
set hold_endpoints [worst_endpoints min 10]
report_endpoints before max $setup_endpoints
report_endpoints before min $hold_endpoints
lassign [snapshot] insts_before pins_before nets_before

# repair slew, capacitance and timing
# The margins stand for the slow corner's wire capacitance, 12% above the
# nominal extraction that this session reads.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.2}]
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0.0 -skip_buffer_removal -verbose

puts "eco: timing after the repair, changed nets estimated from placement"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_endpoints after max $setup_endpoints
report_endpoints after min $hold_endpoints
lassign [snapshot] insts_after pins_after nets_after

# write the differences as a change list for the routed session
set patch [open $::env(ECO_PATCH) w]
puts $patch "# ECO change list, written by flow/eco_plan.tcl from [file tail $::env(ECO_SPEF_SLOW)] and [file tail $::env(ECO_SPEF_FAST)]"
set counts [dict create nets 0 cells 0 sizes 0 pins 0 removed 0 dropped 0]
dict for {name type} $nets_after {
    if {![dict exists $nets_before $name]} {
        puts $patch [list eco_net $name $type]
        dict incr counts nets
    }
}
dict for {name master} $insts_after {
    if {![dict exists $insts_before $name]} {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        puts $patch [list eco_cell $name $master $x $y [$inst getOrient]]
        dict incr counts cells
    } elseif {[dict get $insts_before $name] ne $master} {
        puts $patch [list eco_size $name $master]
        dict incr counts sizes
    }
}
dict for {pin net} $pins_after {
    if {![dict exists $pins_before $pin] || [dict get $pins_before $pin] ne $net} {
        puts $patch [list eco_connect {*}$pin $net]
        dict incr counts pins
    }
}
dict for {pin net} $pins_before {
    if {![dict exists $pins_after $pin] && [dict exists $insts_after [lindex $pin 0]]} {
        puts $patch [list eco_connect {*}$pin ""]
        dict incr counts pins
    }
}
dict for {name master} $insts_before {
    if {![dict exists $insts_after $name]} {
        puts $patch [list eco_remove $name]
        dict incr counts removed
    }
}
dict for {name type} $nets_before {
    if {![dict exists $nets_after $name]} {
        puts $patch [list eco_drop_net $name]
        dict incr counts dropped
    }
}
close $patch
puts "eco: change list of [dict get $counts cells] new cells, [dict get $counts sizes] resized,\
    [dict get $counts nets] new nets, [dict get $counts pins] pins reconnected,\
    [dict get $counts removed] cells removed and [dict get $counts dropped] nets dropped"
