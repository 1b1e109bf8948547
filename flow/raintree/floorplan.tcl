# raintree floorplan

source flow/load.tcl

read_views
read_verilog $build/synth/1_2_yosys.v
link_design raintree
read_constraints
apply_session_settings

# drop the buffers that synthesis left, timing repair sizes its own
remove_buffers

# measure the top's own cells and SRAMs, and the partition's outline
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isPad] || [$master getName] eq "retrack"} {
        continue
    }
    set top_area [expr {$top_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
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
set top_area [expr {$top_area + $tie_area}]
set partition [lindex [get_cells -hierarchical -filter "ref_name == retrack"] 0]
set partition [$block findInst [get_full_name $partition]]
set partition_width [expr {[[$partition getMaster] getWidth] / double($dbu)}]
set partition_height [expr {[[$partition getMaster] getHeight] / double($dbu)}]

# SRAMs by their wrapper's instance name
proc sram {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*$name/u_macro" [$inst getName]]} {
            return $inst
        }
    }
    error "no SRAM named $name"
}
proc width {inst} {
    return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc height {inst} {
    return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The partition spans the north of the core, clear of its north and east
# edges, with a channel on the west for the pads beside it. Below it, the
# input buffer and both FFT banks run along the south edge with their pins
# up, under the FFT. The twiddle table and the waveform buffers stand in a
# second row under the partition: the table's pins face the FFT, and the
# waveform buffers' pins face the partition's pin edge across a band of
# their own logic.
set south_row [list [sram ibuf] [sram bank0] [sram bank1]]
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set clearance $::env(PARTITION_CLEARANCE)

# Size the core square so that the top's own cells and SRAMs fill its
# region outside the partition and the partition's clearance at the sizing
# figure. That figure is a point above the target, since at the target
# itself the die would pass its area goal.
set utilization [expr {$::env(CORE_SIZING_UTILIZATION) / 100.0}]
set partition_footprint [expr {($partition_width + $clearance) * ($partition_height + $clearance)}]
set side [expr {sqrt($top_area / $utilization + $partition_footprint)}]

# whole sites across and pairs of rows up, since the Metal1 rails follow
# the rows in pairs, with the pad ring outside on the 30.24 um grid
set site_width 0.48
set row_height 3.78
set core_width [expr {ceil($side / $site_width) * $site_width}]
set core_height [expr {ceil($side / (2 * $row_height)) * 2 * $row_height}]
set grid_step 30.24
set ring [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) + $::env(PAD_DEPTH) + $::env(CORE_TO_PADS)}]
set ring [expr {ceil($ring / $grid_step) * $grid_step}]
set die [expr {max($core_width, $core_height) + 2 * $ring}]
puts [format "flow: top %.0f um2, partition %.1f x %.1f um, core %.2f x %.2f um, die %.2f um" \
    $top_area $partition_width $partition_height $core_width $core_height $die]
if {$die * $die > $::env(DIE_AREA_MAX)} {
    error [format "floorplan: a die of %.2f um is over the goal of %.0f um2" $die $::env(DIE_AREA_MAX)]
}

# the rows must fit beside the partition
set west_channel [expr {$core_width - $clearance - $partition_width}]
if {$west_channel < $::env(WEST_CHANNEL_MIN)} {
    error [format "floorplan: the partition leaves a west channel of %.1f um, under %.1f; make it narrower" \
        $west_channel $::env(WEST_CHANNEL_MIN)]
}
set row_width [expr {-2 * $halo}]
foreach inst $south_row {
    set row_width [expr {$row_width + [width $inst] + 2 * $halo}]
}
if {$row_width > $core_width} {
    error [format "floorplan: the south row needs %.1f um of a %.1f um core" $row_width $core_width]
}
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die $die] \
    -core_area [list $ring $ring [expr {$ring + $core_width}] [expr {$ring + $core_height}]]
source $platform/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# pad ring
set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
make_fake_io_site -name IOLibSite -width 1 -height $::env(PAD_DEPTH)
make_fake_io_site -name IOLibCSite -width $::env(PAD_DEPTH) -height $::env(PAD_DEPTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# pad cell of a signal port, found through the port's net
proc signal_pad {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} {
            return [[$iterm getInst] getName]
        }
    }
    error "pads.txt: no pad on port $port"
}

# supply pad of a kind for an edge, found by its master: the one named for
# the edge, else one that no edge has taken yet
set supply_masters [dict create VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss]
set supply_taken {}
proc supply_pad {kind edge} {
    global supply_masters supply_taken
    set free {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] getName] eq [dict get $supply_masters $kind] && $name ni $supply_taken} {
            lappend free $name
        }
    }
    set named [lsearch -inline -glob $free "*_$edge*"]
    if {$named eq ""} {
        set named [lindex [lsort $free] 0]
    }
    if {$named eq ""} {
        error "pads.txt: no $kind pad left for the $edge edge"
    }
    lappend supply_taken $named
    return $named
}

set rows [dict create west IO_WEST south IO_SOUTH east IO_EAST north IO_NORTH]
set edges [dict create]
set list_file [open flow/raintree/pads.txt]
foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set edge [lindex $line 0]
    foreach name [lrange $line 1 end] {
        if {[dict exists $supply_masters $name]} {
            dict lappend edges $edge [supply_pad $name $edge]
        } else {
            dict lappend edges $edge [signal_pad $name]
        }
    }
}
close $list_file

# every pad must be listed once
set listed [concat {*}[dict values $edges]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isPad] && [[$inst getMaster] getType] ne "PAD_SPACER"} {
        if {[llength [lsearch -all -exact $listed [$inst getName]]] != 1} {
            error "pads.txt: pad [$inst getName] is listed [llength [lsearch -all -exact $listed [$inst getName]]] times"
        }
    }
}
dict for {edge pads} $edges {
    place_pads -row [dict get $rows $edge] {*}$pads
}

place_corners sg13g2_Corner
set fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row [dict values $rows] {
    place_io_fill -row $row {*}$fillers
}
connect_by_abutment
foreach name $listed {
    place_bondpad -bond bondpad_70x70 $name -offset [list 5.0 [expr {-double($::env(IO_BONDPAD_SIZE))}]]
}
remove_io_rows

# partition in the north-east corner, clear of both core edges
set core_left $ring
set core_bottom $ring
set core_right [expr {$ring + $core_width}]
set core_top [expr {$ring + $core_height}]
set left [expr {floor(($core_right - $clearance - $partition_width) / $site_width) * $site_width}]
set bottom [expr {floor(($core_top - $clearance - $partition_height) / $row_height) * $row_height}]
place_macro -macro_name [$partition getName] -location [list $left $bottom] -orientation R0 -exact
$partition setPlacementStatus FIRM
puts [format "flow: macro %s at %.2f %.2f R0" [$partition getName] $left $bottom]

# place an SRAM on the site and row grid
proc place_sram {inst x y orientation} {
    global site_width row_height
    set x [expr {floor($x / $site_width) * $site_width}]
    set y [expr {floor($y / $row_height) * $row_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "flow: macro %s at %.2f %.2f %s" [$inst getName] $x $y $orientation]
    return $x
}

# south row from the west, pins up (MX puts the pin edge on top)
set x $core_left
set columns {}
foreach inst $south_row {
    lappend columns [place_sram $inst $x $core_bottom MX]
    set x [expr {$x + [width $inst] + 2 * $halo}]
}

# second row, its top a band of logic below the partition: the twiddle
# table over the input buffer with its pins down, the waveform buffers over
# the banks with their pins up
set row_top [expr {$bottom - $::env(PARTITION_BAND)}]
set twiddle [sram twiddle]
place_sram $twiddle $core_left [expr {ceil(($row_top - [height $twiddle]) / $row_height) * $row_height}] R0
foreach name {wave0 wave1} column [lrange $columns 1 2] {
    set inst [sram $name]
    place_sram $inst $column [expr {ceil(($row_top - [height $inst]) / $row_height) * $row_height}] MX
}

# the FFT's band between the rows
set band [expr {$row_top - [height [sram wave0]] - [height [sram bank0]] - $core_bottom - 2 * $halo}]
puts [format "flow: %.1f um between the banks and the waveform buffers" $band]
if {$band < $::env(FFT_BAND_MIN)} {
    error [format "floorplan: %.1f um between the rows, under %.1f" $band $::env(FFT_BAND_MIN)]
}

# keep rows out of each macro and its halo
cut_rows -halo_width_x $halo -halo_width_y $halo

# give each tie cell its own load
foreach {cell pin} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout $library/$cell/$pin
}

save_image -resolution 4.0 $reports/2_floorplan.png
save_stage 2_floorplan
