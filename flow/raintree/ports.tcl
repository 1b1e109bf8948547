# Forwarded outputs' and changed units' timing at one corner

source flow/load.tcl
set ::clock_tree_built 1
open_stage $::env(PORTS_DB)
set_propagated_clock [all_clocks]
set corner $::env(CORNERS)
set label $::env(PORTS_LABEL)

# parasitics as sign-off reads them
set unit [dict get {slow 1.12 fast 0.88 typ 1.0} $corner]
set spef $reports/ports_${label}_$corner.spef
exec sed -e "s/^\*C_UNIT 1 PF\s*$/*C_UNIT $unit PF/" $build/$::env(PORTS_DB).spef > $spef
if {[catch {exec grep -c "^\*C_UNIT $unit PF" $spef} found] || $found != 1} {
    error "ports: the capacitance unit of $build/$::env(PORTS_DB).spef was not set to $unit"
}
read_spef $spef

# slack of one path group, or a mark where none is timed
proc slack {kind args} {
    set paths [find_timing_paths -path_delay $kind {*}$args]
    if {[llength $paths] == 0} {
        return "-"
    }
    return [format "%.3f" [get_property [lindex $paths 0] slack]]
}

# output pins, the registers before them, and the clear and launch paths
set report [open $reports/ports_${label}_$corner.txt w]
puts $report [format "%-52s %8s %8s" endpoint setup hold]
foreach pattern {res_valid res_data* rg_strobe rg_data*} {
    foreach port [lsort [lmap object [get_ports $pattern] {get_full_name $object}]] {
        puts $report [format "%-44s %8s %8s" $port [slack max -to [get_ports $port]] [slack min -to [get_ports $port]]]
    }
}
set registers [get_cells -quiet {u_core/u_res_tx/res_* u_core/u_rg_tx/rg_* u_core/u_rg_tx/last_word* u_core/u_rg_tx/update_sent*}]
set registers [lsort [lmap object $registers {
    set name [get_full_name $object]
    if {![regexp {\$_DFF[A-Z0-9]*_[A-Z0-9]*_?$} $name]} continue
    set name
}]]
foreach register $registers {
    set pin [get_pins $register/D]
    puts $report [format "%-44s %8s %8s" $register/D [slack max -to $pin] [slack min -to $pin]]
}
foreach {name pattern} {
    reset_flag u_core/u_clock_reset/datapath_reset_active*
    synchronized_reset u_core/u_clock_reset/u_datapath_reset/stage*
    res_clk_divider u_core/u_clock_reset/res_clk_div*
    rg_clk_divider u_core/u_clock_reset/rg_clk_div*
} {
    set from [get_cells -quiet $pattern]
    if {[llength $from] == 0} {
        error "ports: no register $pattern"
    }
    set to [get_pins -quiet [lmap register $registers {string cat $register /D}]]
    puts $report [format "%-44s %8s %8s" "from:$name" [slack max -from $from -to $to] [slack min -from $from -to $to]]
}

# the units changed in release 1.3, by register group
foreach {name pattern} {
    adc_rx u_core/u_adc_rx/*
    adc_rx_clear u_core/u_clock_reset/u_adc_rx_clear/*
    rg_tx_queue u_core/u_rg_tx/*_valid*
    rg_tx_entries u_core/u_rg_tx/*_delay*
    rg_tx_gains u_core/u_rg_tx/*_gain*
} {
    set cells [get_cells -quiet $pattern]
    set to [get_pins -quiet -of_objects $cells]
    set to [lmap pin $to {
        if {![regexp {/(D|SCD|SCE|RESET_B)$} [get_full_name $pin]]} continue
        set pin
    }]
    if {[llength $to] == 0} {
        error "ports: no register inputs in $pattern"
    }
    puts $report [format "%-52s %8s %8s" "to:$name:[llength $to]_pins" [slack max -to $to] [slack min -to $to]]
}
close $report
puts [exec cat $reports/ports_${label}_$corner.txt]
