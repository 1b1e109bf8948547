# Flat session of both levels

# The make fragment passes every input through the environment.
proc flat_setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "flat: $name is not set"
    }
    return $::env($name)
}

proc flat_file {path} {
    if {![file isfile $path]} {
        error "flat: missing file $path"
    }
    return $path
}

set corner      [flat_setting FLAT_CORNER]
set mode        [flat_setting FLAT_MODE]
set output_dir  [flat_setting FLAT_OUT]
set platform    $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
file mkdir $output_dir

# views of each corner, as the level configurations list them
# The SRAMs have no -40 C view, so their -55 C view serves the fast corner.
set corner_views [dict create \
    slow {stdcell slow_1p08V_125C io slow_1p08V_3p0V_125C sram slow_1p08V_125C} \
    fast {stdcell fast_1p32V_m40C io fast_1p32V_3p6V_m40C sram fast_1p32V_m55C} \
    typ  {stdcell typ_1p20V_25C   io typ_1p2V_3p3V_25C    sram typ_1p20V_25C}]
if {![dict exists $corner_views $corner]} {
    error "flat: unknown corner $corner"
}
set views [dict get $corner_views $corner]
set srams {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
           RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}

# read the cells, pads and SRAMs of the corner
puts "flat: reading the $corner views"
read_liberty [flat_file $platform/lib/sg13g2_stdcell_[dict get $views stdcell].lib]
read_liberty [flat_file $platform/lib/sg13g2_io_[dict get $views io].lib]
foreach sram $srams {
    read_liberty [flat_file $sram_lib/${sram}_[dict get $views sram].lib]
}

# link the top with the partition's own netlist in place of its abstract
lassign [flat_setting FLAT_NETLISTS] top_netlist partition_netlist
puts "flat: linking $top_netlist with $partition_netlist"
read_verilog [flat_file $partition_netlist]
read_verilog [flat_file $top_netlist]
link_design raintree

set partition [get_cells -hierarchical -filter "ref_name == retrack"]
if {[llength $partition] != 1} {
    error "flat: expected one retrack instance, found [llength $partition]"
}
set partition_name [get_full_name $partition]
set partition_leaves [llength [get_cells $partition_name/*]]
if {$partition_leaves == 0} {
    error "flat: $partition_name has no cells, so the partition netlist did not link"
}
puts "flat: $partition_name holds $partition_leaves cells"

# stitch the parasitics of both levels at the partition's pins
set spefs [flat_setting FLAT_SPEFS]
if {$spefs eq "none"} {
    puts "flat: no parasitics read, wires are ideal"
} else {
    lassign $spefs top_spef partition_spef
    puts "flat: reading $top_spef"
    read_spef [flat_file $top_spef]
    puts "flat: reading $partition_spef into $partition_name"
    read_spef -path $partition_name [flat_file $partition_spef]
}

# read the mode's constraints from the top of the checkout
set sdc constraints/raintree_$mode.sdc
puts "flat: reading $sdc"
read_sdc [flat_file $sdc]

# The top's constraints bound the ADC pins into the partition's scan inputs
# at 20 ns. Here those are hierarchical pins, which are no endpoints, so the
# same bound is set through them instead.
if {$mode eq "func"} {
    set_max_delay 20.0 -ignore_clock_latency -from [get_ports {adc_data[*]}] \
        -through [get_pins $partition_name/scan_in*]
    puts "flat: ADC paths into the partition's scan inputs bounded through its pins"
}

# Propagate every clock once the trees are built. On a placed netlist the
# clk tree is one unbuffered net, so ideal clocks give the useful figures.
set clocks [flat_setting FLAT_CLOCKS]
if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
} elseif {$clocks ne "ideal"} {
    error "flat: FLAT_CLOCKS must be propagated or ideal, not $clocks"
}
puts "flat: $mode mode at the $corner corner, $clocks clocks"

# Count the drivers that have no parasitics. Nets between a port and its pad
# and unloaded SRAM outputs carry no wire, so only the others are errors.
proc unannotated_drivers {} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    if {![regexp -line {^Found \d+ unannotated drivers} $text]
        || ![regexp -line {^Found (\d+) partially unannotated drivers} $text -> partial]} {
        error "flat: the annotation report has no count of unannotated drivers"
    }
    if {$partial > 0} {
        error "flat: $partial drivers are only partly annotated"
    }
    set missing {}
    set listing 0
    foreach line [split $text "\n"] {
        if {[regexp {^Found (\d+) unannotated drivers} $line]} {
            set listing 1
            continue
        }
        if {[regexp {^Found \d+ partially unannotated drivers} $line]} {
            set listing 0
            continue
        }
        set name [string trim $line]
        if {!$listing || $name eq ""} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 0} {
            # a port drives its own net
            if {[llength [get_ports -quiet $name]] == 1} {
                continue
            }
            error "flat: unparsed line in the annotation report: $line"
        }
        # an unconnected output gives the name NULL
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 0 || $net eq "NULL"} {
            continue
        }
        if {[llength [get_ports -quiet -of_objects $net]] > 0} {
            continue
        }
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $loads] == 0} {
            continue
        }
        lappend missing $name
    }
    return $missing
}

if {$spefs ne "none"} {
    set missing [unannotated_drivers]
    if {[llength $missing] > 0} {
        error "flat: [llength $missing] loaded nets have no parasitics, the first [lindex $missing 0]"
    }
    puts "flat: every loaded net inside the core is annotated"
}

# Return the latency of the rising edge at a pin, from the port that starts
# its clock, with the port and its edge.
proc rise_latency {pin min_max} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
    if {$path eq "NULL"} {
        return {}
    }
    set root [$path start_path]
    set latency [expr {([$path arrival] - [$root arrival]) * 1e9}]
    return [list $latency [get_full_name [$root pin]] [$root edge]]
}
