# Abstract of the partition

source flow/load.tcl
set source_stage [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "6_detail_place"}]
set views [expr {[info exists ::env(ABSTRACT_DIR)] ? $::env(ABSTRACT_DIR) : "$build/views"}]
if {$source_stage ne "6_detail_place"} {
    set ::clock_tree_built 1
}
open_stage $source_stage

# Each view is written in a session with its own corner alone, since with
# several loaded the fast view takes the slow corner's clock-to-output.
set corner $::env(CORNERS)

# parasitics of the stage, and the tree once it is built
if {[info exists ::env(ABSTRACT_SPEF)]} {
    read_spef $::env(ABSTRACT_SPEF)
} else {
    estimate_parasitics -placement
}
if {$source_stage ne "6_detail_place"} {
    set_propagated_clock [all_clocks]
}

# The views carry no driver on the clock, which would otherwise be counted
# into every arc.
set_input_transition 0.0 [get_ports clk]
file mkdir $views
write_timing_model -library_name retrack_$corner $views/retrack_$corner.lib

# the outline, pins and obstructions, once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/retrack.lef

    # antenna areas of the pins
    # The abstract writer gives the pins none, so the top's check and repair
    # would see no gate behind an input. Each input takes the gate area of
    # the cells that it drives inside, and each output its driver's diffusion.
    set loads [open $views/retrack_pin_loads.txt w]
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach iterm [$net getITerms] {
            set mterm [$iterm getMTerm]
            puts $loads "[$bterm getName] [$bterm getIoType] [[$mterm getMaster] getName] [$mterm getName] [$mterm getIoType]"
        }
    }
    close $loads
    puts [exec python3 flow/abstract_antenna.py $views/retrack.lef $views/retrack_pin_loads.txt \
        $platform/lef/sg13g2_stdcell.lef {*}$::env(ADDITIONAL_LEFS)]
}

# register latency behind the clock pin, which the top's tree allows for
# It is measured without the derates, as the top's balance is, and with
# the clock root buffer that drives the pin at the top.
if {$source_stage ne "6_detail_place" && $corner eq "slow"} {
    unset_timing_derate
    set_driving_cell -lib_cell $::env(CTS_ROOT_BUF) -pin X [get_ports clk]
    sta::find_timing_cmd 1
    set latencies {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path ne "NULL"} {
            lappend latencies [expr {[$path arrival] * 1e9}]
        }
    }
    if {[llength $latencies] == 0} {
        error "abstract: no register clock pin has an arrival"
    }
    set latencies [lsort -real $latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set file [open $views/retrack_clock.txt w]
    puts $file [format "clock_latency_slow pins %d min %.4f mean %.4f max %.4f" [llength $latencies] \
        [lindex $latencies 0] $mean [lindex $latencies end]]
    close $file
    puts "abstract: [exec cat $views/retrack_clock.txt]"
}
