# Clock insertion, skew and forwarded clocks, flat

source scripts/flat/session.tcl
if {$clocks ne "propagated"} {
    error "clock_tree: the tree can only be measured with propagated clocks"
}

# limits of the specification and the receivers' windows at the pins
set limits [dict create \
    insertion 3.5 \
    skew      0.6 \
    res_setup 7.5 \
    res_hold  1.5 \
    rg_setup  13.0 \
    rg_hold   1.5]

# Apply a test case: each line sets a limit or cuts a clock net at a pin.
proc apply_case {path} {
    global limits
    set file [open [flat_file $path]]
    set number 0
    while {[gets $file line] >= 0} {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set words [regexp -all -inline {\S+} $line]
        lassign $words keyword first second
        if {$keyword eq "limit" && [llength $words] == 3 && [dict exists $limits $first]
                && [string is double -strict $second]} {
            dict set limits $first $second
            puts "clock_tree: case sets the $first limit to $second ns"
        } elseif {$keyword eq "cut" && [llength $words] == 2} {
            set pin [get_pins -quiet $first]
            if {[llength $pin] != 1} {
                error "clock_tree: $path line $number: no pin $first"
            }
            disconnect_pin [get_full_name [get_nets -of_objects $pin]] $pin
            puts "clock_tree: case cuts the net at $first"
        } else {
            close $file
            error "clock_tree: $path line $number is not understood: $line"
        }
    }
    close $file
}

if {[info exists ::env(FLAT_CASE)] && $::env(FLAT_CASE) ne ""} {
    apply_case $::env(FLAT_CASE)
}

# Measure the tree as built, so the derates of the constraints are removed.
unset_timing_derate
sta::find_timing_cmd 1
set period [get_property [get_clocks clk] period]

# collect the register and SRAM clock pins by the port of their clock
set sinks [dict create]
set unclocked {}
set partition_prefix "$partition_name/"
foreach pin [all_registers -edge_triggered -clock_pins] {
    set late [rise_latency $pin max]
    if {$late eq {}} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    lassign $late late_latency source edge
    set cell [get_cells -of_objects $pin]
    set kind [expr {[get_property [get_lib_cells -of_objects $cell] is_memory] ? "sram" : "register"}]
    set name [get_full_name $pin]
    set level [expr {[string first $partition_prefix $name] == 0 ? "retrack" : "raintree"}]
    dict lappend sinks $source [list $name $kind $level $late_latency $edge]
}
puts "clock_tree: [llength [all_registers -edge_triggered -clock_pins]] register and SRAM clock pins,\
    [llength $unclocked] without a clock"

set report_path $output_dir/clock_tree_$corner.txt
set report [open $report_path w]
set failures {}

proc figure {line} {
    global report
    puts $report $line
    puts "clock_tree: $line"
}

proc judge {name value limit relation} {
    global failures
    if {$relation eq "max" ? $value > $limit : $value < $limit} {
        lappend failures [format "%s %.3f ns against %s %.3f ns" $name $value $relation $limit]
        figure [format "FAIL %s %.3f ns, %s %.3f ns" $name $value $relation $limit]
    } else {
        figure [format "PASS %s %.3f ns, %s %.3f ns" $name $value $relation $limit]
    }
}

figure "corner $corner"
figure "mode $mode"
figure "clocks $clocks"
figure "wires [join $spefs]"

# report every domain, and hold the core clock to the limits
foreach source {clk adc_clk cmd_clk} {
    if {![dict exists $sinks $source]} {
        figure "$source pins 0"
        lappend failures "$source reaches no register or SRAM clock pin"
        continue
    }
    set entries [dict get $sinks $source]
    set sorted [lsort -real -index 3 $entries]
    set earliest [lindex $sorted 0]
    set latest [lindex $sorted end]
    set srams [llength [lsearch -all -index 1 $entries sram]]
    set in_partition [llength [lsearch -all -index 2 $entries retrack]]
    figure [format "%s pins %d registers %d srams %d in_retrack %d" $source [llength $entries] \
        [expr {[llength $entries] - $srams}] $srams $in_partition]
    figure [format "%s insertion_max %.3f at %s" $source [lindex $latest 3] [lindex $latest 0]]
    figure [format "%s insertion_min %.3f at %s" $source [lindex $earliest 3] [lindex $earliest 0]]
    set skew [expr {[lindex $latest 3] - [lindex $earliest 3]}]
    figure [format "%s skew %.3f" $source $skew]

    # split the spread by level, by kind of pin and by the edge at the port
    foreach {index value label} {2 raintree raintree 2 retrack retrack 1 register register 1 sram sram
                                 4 ^ rising_edge 4 v falling_edge} {
        set part [lsort -real -index 3 [lsearch -all -inline -exact -index $index $entries $value]]
        if {[llength $part] == 0} {
            continue
        }
        figure [format "%s %s pins %d insertion %.3f to %.3f" $source $label [llength $part] \
            [lindex $part 0 3] [lindex $part end 3]]
    }

    if {$source eq "clk"} {
        judge "clk insertion" [lindex $latest 3] [dict get $limits insertion] max
        judge "clk skew" $skew [dict get $limits skew] max
    }
}

if {[llength $unclocked] > 0} {
    figure "unclocked [llength $unclocked] first [lindex $unclocked 0]"
    lappend failures "[llength $unclocked] register or SRAM clock pins have no clock"
}

# Return the earliest or latest arrival at a port over both edges, in ns,
# with the launching register and the edge of its clock source.
proc port_arrival {port min_max transitions} {
    set pin [sta::find_pin $port]
    set vertex [lindex [$pin vertices] 0]
    set chosen {}
    foreach transition $transitions {
        set path [sta::vertex_worst_arrival_path_rf $vertex $transition $min_max]
        if {$path eq "NULL"} {
            continue
        }
        set arrival [expr {[$path arrival] * 1e9}]
        if {$chosen ne {} && ($min_max eq "max" ? $arrival <= [lindex $chosen 0] : $arrival >= [lindex $chosen 0])} {
            continue
        }
        set start [get_full_name [[$path start_path] pin]]
        set source_edge {}
        if {[llength [get_ports -quiet $start]] == 0} {
            set launch [get_cells -of_objects [get_pins $start]]
            foreach clock_pin [get_pins -of_objects $launch] {
                if {[get_property $clock_pin direction] eq "input" && [get_property $clock_pin is_clock]} {
                    set source_edge [lrange [rise_latency $clock_pin $min_max] 1 2]
                }
            }
            set start [get_full_name $launch]
        }
        set chosen [list $arrival $start $source_edge]
    }
    return $chosen
}

# forwarded clocks against their data at the pads
# The board samples at the forwarded clock's next rising edge, N clk periods
# after the one that the data follows, so setup counts from the later edge
# and hold from the earlier one.
foreach {forwarded data_ports} {
    res_clk {res_data[*] res_valid}
    rg_clk  {rg_data[*] rg_strobe}
} {
    set prefix [lindex [split $forwarded _] 0]
    set divide [expr {round([get_property [get_clocks $forwarded] period] / $period)}]
    set clock_late [port_arrival $forwarded max rise]
    set clock_early [port_arrival $forwarded min rise]
    if {$clock_late eq {} || $clock_early eq {}} {
        figure "$forwarded no clock at the pad"
        lappend failures "$forwarded has no clock arrival at its pad"
        continue
    }
    set data_late {}
    set data_early {}
    set ports [get_ports $data_ports]
    foreach port $ports {
        set name [get_full_name $port]
        set late [port_arrival $name max {rise fall}]
        set early [port_arrival $name min {rise fall}]
        if {$late eq {} || $early eq {}} {
            lappend failures "$name has no data arrival at its pad"
            continue
        }
        if {$data_late eq {} || [lindex $late 0] > [lindex $data_late 0]} {
            set data_late [concat $late $name]
        }
        if {[lindex $late 2] ne {clk v}} {
            lappend failures "$name is launched by [lindex $late 1] on '[lindex $late 2]', not on the falling edge of clk"
        }
        if {$data_early eq {} || [lindex $early 0] < [lindex $data_early 0]} {
            set data_early [concat $early $name]
        }
    }
    if {$data_late eq {}} {
        figure "$forwarded no data at the pads"
        continue
    }
    figure [format "%s divide %d clock_at_pad %.3f to %.3f" $forwarded $divide \
        [lindex $clock_early 0] [lindex $clock_late 0]]
    figure [format "%s data_at_pad %.3f (%s) to %.3f (%s), %d ports" $forwarded \
        [lindex $data_early 0] [lindex $data_early 3] [lindex $data_late 0] [lindex $data_late 3] [llength $ports]]
    figure [format "%s data_after_clock %.3f to %.3f" $forwarded \
        [expr {[lindex $data_early 0] - [lindex $clock_late 0]}] \
        [expr {[lindex $data_late 0] - [lindex $clock_early 0]}]]
    set setup [expr {$divide * $period + [lindex $clock_early 0] - [lindex $data_late 0]}]
    set hold [expr {[lindex $data_early 0] - [lindex $clock_late 0]}]
    judge "$forwarded data valid before the sampling edge" $setup [dict get $limits ${prefix}_setup] min
    judge "$forwarded data held after the edge before it" $hold [dict get $limits ${prefix}_hold] min
}

close $report
puts "clock_tree: figures in $report_path"
if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "clock_tree: FAIL $failure"
    }
    exit 1
}
puts "clock_tree: PASS at the $corner corner"
