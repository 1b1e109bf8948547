# Timing and electrical ECO on the routed database

source flow/load.tcl
source flow/checks.tcl
source flow/diodes.tcl
set ::clock_tree_built 1
open_stage 9_detail_route
set_propagated_clock [all_clocks]
set stage 10_eco
set block [ord::get_db_block]

# Two passes: the second repairs what the first pass's own routing left,
# read from that routing's extraction (run R11: a long net that the first
# pass did not reach missed setup by 0.25 ns at sign-off).
set source 9_detail_route
set eco_passes 2
if {[file exists flow/$level/eco/settings.tcl]} {
    source flow/$level/eco/settings.tcl
}
for {set pass 1} {$pass <= $eco_passes} {incr pass} {
    # Extraction rewrites the wires it reads, which the router then refuses,
    # so it runs in a session of its own and this one reads its SPEF.
    set ::env(SPEF_SOURCE) $source
    set ::env(ECO_SOURCE) $source
    set ::env(SPEF_FILE) $reports/${stage}_${pass}_before.spef
    exec openroad -no_init -no_splash -threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}] -exit flow/spef.tcl >@ stdout 2>@ stderr

    # Sign-off reads the extraction's capacitance 12% higher at the slow corner
    # and 12% lower at the fast one, by the SPEF's capacitance unit, so the
    # repair session reads the same.
    foreach {corner unit} {slow 1.12 fast 0.88} {
        set ::env(ECO_SPEF_[string toupper $corner]) $reports/${stage}_${pass}_before_$corner.spef
        exec sed -e "s/^\*C_UNIT 1 PF\s*$/*C_UNIT $unit PF/" $::env(SPEF_FILE) > $::env(ECO_SPEF_[string toupper $corner])
        if {[catch {exec grep -c "^\*C_UNIT $unit PF" $::env(ECO_SPEF_[string toupper $corner])} found] || $found != 1} {
            error "eco: the capacitance unit of $::env(SPEF_FILE) was not set to $unit"
        }
    }

    # the same parasitics and derate as the repair session, so that the
    # edits below find the same SRAM pins there and here
    read_spef -corner slow $::env(ECO_SPEF_SLOW)
    read_spef -corner fast $::env(ECO_SPEF_FAST)
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
    report_worst_slack -max
    report_worst_slack -min

    # where every cell stands before the edits
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }

    # the level's own edits ahead of repair, which name the nets they rewire
    set ::eco_nets {}
    if {$pass == 1 && [file exists flow/$level/eco/edits.tcl]} {
        source flow/$level/eco/edits.tcl
    }
    if {[file exists flow/$level/eco/each_pass.tcl]} {
        source flow/$level/eco/each_pass.tcl
    }

    # let the router follow every change from here
    remove_fillers
    global_route -start_incremental

    # the level's own edits that add cells, once the router follows the changes,
    # since cells and nets made before that get no routing
    if {$pass == 1 && [file exists flow/$level/eco/added_cells.tcl]} {
        source flow/$level/eco/added_cells.tcl
    }

    # Repair in this session would read no parasitics once the incremental
    # router runs (EST-0027), and cells made before it starts stay unrouted
    # (run R9). A session of its own repairs on the extracted parasitics and
    # writes what it changed, which is applied here.
    set ::env(ECO_PATCH) $reports/${stage}_${pass}_changes.tcl
    set ::env(ECO_PASS) $pass
    exec openroad -no_init -no_splash -threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}] -exit flow/eco_plan.tcl \
        >@ stdout 2>@ stderr
    set ::eco_net_names {}
    set ::eco_cells [dict create]
    proc eco_net {name type} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $net setSigType $type
    }
    proc eco_cell {name master x y orient} {
        set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set ::eco_cells $name 1
    }
    proc eco_size {name master} {
        set inst [[ord::get_db_block] findInst $name]
        $inst swapMaster [[ord::get_db] findMaster $master]
        dict set ::eco_cells $name 1
    }
    proc eco_connect {inst pin net} {
        set block [ord::get_db_block]
        set cell [$block findInst $inst]
        set iterm [$cell findITerm $pin]
        set old [$iterm getNet]

        # the repair session may rewire round a kept cell's pin: free the
        # cell and nets for the change, then keep them again
        set kept {}
        foreach object [list $cell $old [expr {$net eq "" ? "NULL" : [$block findNet $net]}]] {
            if {$object ne "NULL" && [$object isDoNotTouch]} {
                $object setDoNotTouch 0
                lappend kept $object
            }
        }
        if {$old ne "NULL"} {
            lappend ::eco_net_names [$old getName]
            $iterm disconnect
        }
        if {$net ne ""} {
            $iterm connect [$block findNet $net]
            lappend ::eco_net_names $net
        }
        foreach object $kept {
            $object setDoNotTouch 1
        }
    }
    proc eco_remove {name} {
        odb::dbInst_destroy [[ord::get_db_block] findInst $name]
    }
    proc eco_drop_net {name} {
        odb::dbNet_destroy [[ord::get_db_block] findNet $name]
    }
    source $::env(ECO_PATCH)
    puts "flow: [dict size $::eco_cells] cells added or resized from the change list"

    # the level's own edits of what the change list added
    if {[file exists flow/$level/eco/after_changes.tcl]} {
        source flow/$level/eco/after_changes.tcl
    }

    # diodes beside the macros' pins that the changes gave new gates or nets
    lassign [place_pin_diodes] diode_cells diode_nets
    foreach name $diode_cells {
        dict set ::eco_cells $name 1
    }
    lappend ::eco_net_names {*}$diode_nets

    # legalize the new and resized cells alone, and those that the edits made
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] && ![dict exists $::eco_cells $name]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # drop the wires of every net whose pins moved or changed, so that the
    # router connects them afresh
    set changed {}
    foreach net $::eco_nets {
        dict set changed [$net getName] $net
    }
    foreach name $::eco_net_names {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            dict set changed $name $net
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
        if {![dict exists $before $name] || [dict get $before $name] ne $now} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set changed [$net getName] $net
                }
            }
        }
    }
    dict for {name net} $changed {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "flow: [dict size $changed] nets rerouted"
    global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt

    # route again, with the fill back in the rows
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    detailed_route -output_drc $reports/${stage}_drc.rpt -droute_end_iter 64 -verbose 1
    for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
        puts "flow: antenna repair round $round"
        remove_fillers
        repair_antennas -ratio_margin 10
        detailed_placement
        filler_placement $::env(FILL_CELLS)
        global_connect
        detailed_route -output_drc $reports/${stage}_drc.rpt -droute_end_iter 64 -verbose 1
    }


    if {$pass == 1 && $eco_passes > 1} {
        write_db $build/${stage}_first.odb
        set source ${stage}_first
    }
}

# record what is left
set drc_count 0
if {[file exists $reports/${stage}_drc.rpt]} {
    set drc_count [llength [regexp -all -inline -line {^\s*violation type} [exec cat $reports/${stage}_drc.rpt]]]
}
set report [open $reports/${stage}_violations.txt w]
puts $report "drc_violations $drc_count"
puts $report "antenna_nets [check_antennas]"
close $report
puts [exec cat $reports/${stage}_violations.txt]
report_pin_diodes $reports/${stage}_pin_diodes.txt

save_image -resolution 2.0 $reports/$stage.png
save_stage $stage
