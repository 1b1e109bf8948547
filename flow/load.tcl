# Session setup for every stage

set level    $::env(LEVEL)
set build    $::env(FLOW_BUILD)/$level
set platform $::env(PLATFORM_DIR)
set reports  $build/reports

# standard cell views by corner
set cell_libs [dict create \
    slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    typ  $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]

# Read the kit, the macros and the level's own views.
proc read_views {} {
    global platform cell_libs

    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach lef [concat $::env(ADDITIONAL_LEFS) [env_list BLOCK_LEFS]] {
        read_lef $lef
    }

    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        set upper [string toupper $corner]
        set libs [concat [dict get $cell_libs $corner] $::env(ADDITIONAL_${upper}_LIBS) [env_list BLOCK_${upper}_LIBS]]
        foreach lib $libs {
            read_liberty -corner $corner $lib
        }
    }
}

proc env_list {name} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return {}
}

# Apply the settings that a database does not keep.
proc apply_session_settings {} {
    global platform

    source $platform/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
    if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
        set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    }
}

# Read the flow's constraints, and stop on a name that matches nothing.
proc read_constraints {} {
    set ::unmatched {}
    rename ::sta::sta_warn ::sta::sta_warn_reported
    proc ::sta::sta_warn {id message} {
        if {[string match "*not found*" $message]} {
            lappend ::unmatched $message
        }
        ::sta::sta_warn_reported $id $message
    }
    read_sdc $::env(SDC_FILE)
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_reported ::sta::sta_warn
    if {[llength $::unmatched] > 0} {
        error "flow: [llength $::unmatched] names in $::env(SDC_FILE) match nothing"
    }
}

# Open the database that the stage before wrote.
proc open_stage {name} {
    global build

    read_views
    read_db $build/$name.odb
    read_constraints
    apply_session_settings
}

# Write the stage's database and a short report.
proc save_stage {name} {
    global build reports

    write_db $build/$name.odb
    report_stage $name
}

proc report_stage {name} {
    global reports

    set block [ord::get_db_block]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] * 1e-6}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master isCore]} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] * 1e-6}]
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

    set report [open $reports/$name.txt w]
    puts $report [format "cells %d" $cells]
    puts $report [format "cell_area_um2 %.0f" $cell_area]
    puts $report [format "macro_area_um2 %.0f" $macro_area]
    puts $report [format "core_area_um2 %.0f" $core_area]
    puts $report [format "utilization_pct %.1f" $utilization]
    close $report
    puts [format "flow: %s has %d cells, %.0f um2 of cells, %.1f%% utilization" \
        $name $cells $cell_area $utilization]
}
