# retrack floorplan

source flow/load.tcl

read_views
read_verilog $build/synth/1_2_yosys.v
link_design retrack
read_constraints
apply_session_settings

# drop the buffers that synthesis left, timing repair sizes its own
remove_buffers

# measure cells and macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
# count the tie cells that each load will get from its own
set tie_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni {sg13g2_tielo sg13g2_tiehi}} {
        continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
        }
    }
    set tie_area [expr {$tie_area + max($loads - 1, 0) * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set cell_area [expr {$cell_area + $tie_area}]
set macro_area 0.0
foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# lane tables first, then the decay tables, each group by name
proc macro_order {macros} {
    set lanes {}
    set decays {}
    foreach inst $macros {
        if {[string match *decay* [$inst getName]]} {
            lappend decays [list [$inst getName] $inst]
        } else {
            lappend lanes [list [$inst getName] $inst]
        }
    }
    set order {}
    foreach entry [concat [lsort -index 0 $lanes] [lsort -index 0 $decays]] {
        lappend order [lindex $entry 1]
    }
    return $order
}
set macros [macro_order $macros]

# size the core from the utilization, never narrower than a lane table
set macro_gap 10.0
set site_width 0.48
set row_height 3.78
set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set widest 0.0
foreach inst $macros {
    set widest [expr {max($widest, [[$inst getMaster] getWidth] / double($dbu))}]
}
set core_width [expr {max(sqrt($core_area / $::env(CORE_ASPECT_RATIO)), $widest)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
puts [format "flow: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um" \
    $cell_area $macro_area $core_width $core_height]

# margin for the pins, a whole number of sites and rows
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Fill the north edge from the west, then turn down the east edge. Pins
# are on each macro's lower edge, so R0 faces them into the partition.
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set x $margin_x
set y $core_top
set on_east_edge 0
set north_bottom $core_top
foreach inst $macros {
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    if {!$on_east_edge && $x + $width > $core_right} {
        set on_east_edge 1
        set y [expr {$north_bottom - 2 * $halo}]
    }
    if {$on_east_edge} {
        set left [expr {$core_right - $width}]
        set bottom [expr {$y - $height}]
        set y [expr {$bottom - 2 * $halo}]
    } else {
        set left $x
        set bottom [expr {$y - $height}]
        set x [expr {$x + $width + $macro_gap}]
        set north_bottom [expr {min($north_bottom, $bottom)}]
    }
    set left [expr {floor($left / $site_width) * $site_width}]
    set bottom [expr {floor($bottom / $row_height) * $row_height}]
    place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    puts [format "flow: macro %s at %.2f %.2f R0" [$inst getName] $left $bottom]
}

# keep rows out of each macro and its halo
cut_rows -halo_width_x $halo -halo_width_y $halo

# pin sides from the readable list
source flow/retrack/pins.tcl

# give each tie cell its own load
foreach {cell pin} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout $library/$cell/$pin
}

save_stage 2_floorplan
