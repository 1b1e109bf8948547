# Flat pad-to-pad timing of the chip

source scripts/flat/session.tcl

set session ${mode}_$corner
set figures_path $output_dir/timing_$session.txt
set paths_path $output_dir/paths_$session.txt
set figures [open $figures_path w]

proc figure {line} {
    global figures
    puts $figures $line
    puts "flat_timing: $line"
}

figure "session $mode $corner $clocks"
figure "wires [join $spefs]"

# whole chip
sta::find_timing_cmd 1
figure [format "setup_wns %.3f" [worst_slack -max]]
figure [format "setup_tns %.3f" [total_negative_slack -max]]
figure [format "hold_wns %.3f" [worst_slack -min]]
figure [format "hold_tns %.3f" [total_negative_slack -min]]

# write the worst paths of the chip
puts "flat_timing: writing $paths_path"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} > $paths_path
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} >> $paths_path

# Return the worst path of a selection as its slack, the constraint that
# it was timed against, that constraint's kind and its ends, or none.
proc worst_row_path {row check selection} {
    set min_max [expr {$check eq "setup" ? "max" : "min"}]
    set ends [find_timing_paths {*}$selection -path_delay $min_max -group_path_count 1 \
        -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        return none
    }
    set end [lindex $ends 0]
    set slack [expr {[$end slack] * 1e9}]
    set points [get_property $end points]
    set from [get_full_name [get_property [lindex $points 0] pin]]
    set to [get_full_name [get_property [lindex $points end] pin]]

    # read the constraint from the report of the same path
    # The external delay and the path delay bound are not properties of a
    # path end, so the first path of the sorted report is read instead, and
    # its slack must be the one found above. The report frees the path ends
    # found before it, so none is used after it.
    set report [concat report_checks $selection [list -path_delay $min_max -group_path_count 1 \
        -endpoint_path_count 1 -sort_by_slack -format full -digits 3]]
    with_output_to_variable text $report
    set first [lindex [regexp -inline -all -line {^\s*-?[0-9.]+\s+slack \((?:MET|VIOLATED)\)$} $text] 0]
    set block [string range $text 0 [string first $first $text]]
    if {$first eq "" || abs([lindex $first 0] - $slack) > 0.0015} {
        error "flat_timing: the report of row $row does not show its worst $check path"
    }
    if {[regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+(?:max|min)_delay$} $block -> value]} {
        set kind bound
    } elseif {[regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]?\s*input external delay$} $block -> value]} {
        set kind input
    } elseif {[regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+output external delay$} $block -> value]} {
        # the report gives an output delay with its sign turned
        set kind output
        set value [expr {-$value}]
    } else {
        error "flat_timing: no external delay or bound in the worst $check path of row $row"
    }
    return [list [format %.3f $slack] [format %.3f $value] $kind $from $to]
}

proc ports_except {ports excluded} {
    set names [lmap port $excluded {get_full_name $port}]
    set kept {}
    foreach port $ports {
        if {[get_full_name $port] ni $names} {
            lappend kept $port
        }
    }
    return $kept
}

# pad paths, one selection for each row of the budget sheet
if {$mode eq "func"} {
    set adc_inputs [get_ports {adc_data[*] adc_frame}]
    set rows [list \
        adc_fall [list -from $adc_inputs -fall_to [get_clocks adc_clk]] \
        adc_rise [list -from $adc_inputs -rise_to [get_clocks adc_clk]] \
        cmd      [list -from [get_ports {cmd_data[*] cmd_valid}]] \
        prf_sync [list -from [get_ports prf_sync]] \
        reset    [list -from [get_ports rst_n]] \
        res      [list -to [get_ports {res_data[*] res_valid}]] \
        rg       [list -to [get_ports {rg_data[*] rg_strobe}]] \
        status   [list -to [get_ports status]]]
} else {
    set scan_inputs [get_ports {adc_data[3] adc_data[2] adc_data[1] adc_data[0]}]
    set scan_outputs [get_ports {res_data[3] res_data[2] res_data[1] res_data[0]}]
    set tester_inputs [get_ports {adc_data[*] adc_frame cmd_data[*] cmd_valid prf_sync}]
    set rows [list \
        scan_in     [list -from $scan_inputs] \
        tester_in   [list -from [ports_except $tester_inputs $scan_inputs]] \
        reset_shift [list -from [get_ports rst_n]] \
        scan_out    [list -to $scan_outputs] \
        tester_out  [list -to [ports_except [all_outputs] $scan_outputs]]]
}
foreach {row selection} $rows {
    foreach check {setup hold} {
        set found [worst_row_path $row $check $selection]
        if {$found eq "none"} {
            figure "row $row $check none"
            continue
        }
        lassign $found slack value kind from to
        figure "row $row $check slack $slack constraint $value kind $kind from $from to $to"
    }
}

# Report the worst path of each side through every pin of the partition. The
# time spent outside is counted from the mean clock arrival at the
# partition's registers, as its own constraints count it. For an input it
# runs to the first pin inside, and for an output from the last pin inside,
# so it includes the whole wire of the crossing net. Paths from or to a pad
# are left to the pad's own constraint.
set partition_prefix "$partition_name/"
proc inside {name} {
    global partition_prefix
    return [expr {[string first $partition_prefix $name] == 0}]
}

# mean clock arrival at the partition's registers, late and early
set late_sum 0.0
set early_sum 0.0
set registers 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![inside [get_full_name $pin]]} {
        continue
    }
    if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} {
        continue
    }
    set late [rise_latency $pin max]
    set early [rise_latency $pin min]
    if {$late eq {} || $early eq {}} {
        continue
    }
    set late_sum [expr {$late_sum + [lindex $late 0]}]
    set early_sum [expr {$early_sum + [lindex $early 0]}]
    incr registers
}
if {$registers == 0} {
    error "flat_timing: no clocked register in $partition_name"
}
# An ideal clock reaches every register at its edge, whatever the arrival
# that the timer keeps on the unbuffered net.
if {$clocks eq "ideal"} {
    set mean_late 0.0
    set mean_early 0.0
} else {
    set mean_late [expr {$late_sum / $registers}]
    set mean_early [expr {$early_sum / $registers}]
}
figure [format "partition_clock registers %d mean_late %.3f mean_early %.3f" $registers $mean_late $mean_early]

# Return the time outside the partition on the worst path through a pin,
# with the path's slack and its ends, or an empty list.
proc boundary_path {pin direction min_max} {
    global mean_late mean_early
    set ends [find_timing_paths -through $pin -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        return {}
    }
    set end [lindex $ends 0]
    set points [get_property $end points]
    set names {}
    set arrivals {}
    foreach point $points {
        lappend names [get_full_name [get_property $point pin]]
        lappend arrivals [get_property $point arrival]
    }
    set mean [expr {$min_max eq "max" ? $mean_late : $mean_early}]
    set ports [concat [get_ports -quiet [lindex $names 0]] [get_ports -quiet [lindex $names end]]]
    if {[llength $ports] > 0} {
        # a path from or to a pad is held to its own constraint
        set outside none
    } elseif {$direction eq "input"} {
        set index [lsearch -exact [lmap name $names {inside $name}] 1]
        if {$index < 0} {
            error "flat_timing: the path through [get_full_name $pin] never enters the partition"
        }
        set outside [expr {[lindex $arrivals $index] - $mean}]
    } else {
        set index [lsearch -exact -all [lmap name $names {inside $name}] 1]
        if {[llength $index] == 0} {
            error "flat_timing: the path through [get_full_name $pin] never leaves the partition"
        }
        set index [lindex $index end]
        set after [expr {[lindex $arrivals end] - [lindex $arrivals $index]}]
        set margin [expr {[$end margin] * 1e9}]
        set capture [expr {[$end target_clk_delay] * 1e9}]
        if {$min_max eq "max"} {
            set outside [expr {$after + $margin + $mean - $capture}]
        } else {
            set outside [expr {$after - $margin + $mean - $capture}]
        }
    }
    if {$outside ne "none"} {
        set outside [format %.3f $outside]
    }
    return [list $outside [format %.3f [get_property $end slack]] \
        [lindex $names 0] [lindex $names end]]
}

set crossings 0
set silent 0
foreach pin [get_pins $partition_prefix*] {
    set direction [get_property $pin direction]
    set name [get_full_name $pin]
    set late [boundary_path $pin $direction max]
    set early [boundary_path $pin $direction min]
    if {$late eq {} && $early eq {}} {
        incr silent
        continue
    }
    if {$late eq {}} {
        set late {none none - -}
    }
    if {$early eq {}} {
        set early {none none - -}
    }
    incr crossings
    figure "boundary $direction [string range $name [string length $partition_prefix] end]\
        max_outside [lindex $late 0] max_slack [lindex $late 1]\
        min_outside [lindex $early 0] min_slack [lindex $early 1]\
        from [lindex $late 2] to [lindex $late 3]"
}
figure "boundary_pins timed $crossings untimed $silent"
if {$crossings == 0} {
    error "flat_timing: no timed path crosses the partition boundary"
}

# Report hold and setup of the scan chains across the boundary in shift.
# The chains leave the partition at scan_out and run on through the top's
# flip-flops, so each link is timed from register to register.
if {$mode eq "shift"} {
    set links 0
    foreach pin [get_pins $partition_prefix*scan_out*] {
        set name [string range [get_full_name $pin] [string length $partition_prefix] end]

        # take every figure of a path before the next search frees it
        set hold [find_timing_paths -through $pin -path_delay min -group_path_count 1 -endpoint_path_count 1]
        if {[llength $hold] == 0} {
            error "flat_timing: no timed hold path through $name in shift"
        }
        set hold_slack [expr {[[lindex $hold 0] slack] * 1e9}]
        set points [get_property [lindex $hold 0] points]
        set from [get_full_name [get_property [lindex $points 0] pin]]
        set to [get_full_name [get_property [lindex $points end] pin]]
        set setup [find_timing_paths -through $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
        if {[llength $setup] == 0} {
            error "flat_timing: no timed setup path through $name in shift"
        }
        set setup_slack [expr {[[lindex $setup 0] slack] * 1e9}]

        figure [format "scan_link %s hold_slack %.3f setup_slack %.3f from %s to %s" \
            $name $hold_slack $setup_slack $from $to]
        incr links
    }
    if {$links == 0} {
        error "flat_timing: $partition_name has no scan_out pin"
    }
}

# write the worst crossing paths in full
set inputs [get_pins $partition_prefix* -filter "direction == input"]
set outputs [get_pins $partition_prefix* -filter "direction == output"]
foreach {label selection} [list into $inputs out_of $outputs] {
    foreach min_max {max min} {
        puts "flat_timing: writing the worst $min_max paths $label the partition"
        report_checks -through $selection -path_delay $min_max -group_path_count 5 -endpoint_path_count 1 \
            -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} >> $paths_path
    }
}

close $figures
puts "flat_timing: figures in $figures_path"
