# Detailed placement

source flow/load.tcl
source flow/checks.tcl
open_stage 5_global_place

# Single-load buffer of a buffer chain, or "" for any other cell. Port
# buffers are left alone.
proc chain_buffer {inst} {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        return ""
    }
    foreach name {A X} {
        set net [[$inst findITerm $name] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            return ""
        }
    }
    return $inst
}

# Remove every run of four or more buffers in series, which repair strings
# along a path and then fails on.
proc remove_buffer_chains {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[chain_buffer $inst] eq ""} {
            continue
        }
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver ne "NULL" && [chain_buffer [$driver getInst]] ne ""} {
            continue
        }
        set run [list $inst]
        set current $inst
        while {1} {
            set loads [[[$current findITerm X] getNet] getITerms]
            if {[llength $loads] != 2} {
                break
            }
            set next ""
            foreach iterm $loads {
                if {[$iterm getInst] ne $current} {
                    set next [chain_buffer [$iterm getInst]]
                }
            }
            if {$next eq ""} {
                break
            }
            lappend run $next
            set current $next
        }
        if {[llength $run] >= 4} {
            foreach buffer $run {
                lappend names [$buffer getName]
            }
        }
    }
    # Hand over the cells themselves, since remove_buffers takes every buffer
    # in the design when a name fails to match.
    set cells {}
    foreach name $names {
        set cell [get_cells -quiet $name]
        if {[llength $cell] != 1} {
            error "flow: buffer $name does not match one cell"
        }
        lappend cells $cell
    }
    puts "flow: removing [llength $cells] buffers in chains"
    if {[llength $cells] > 0} {
        rsz::remove_buffers_cmd $cells
    }
}

# setup repair on the placed wires, then legal rows
estimate_parasitics -placement
remove_buffer_chains
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
remove_buffer_chains
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 \
    -sequence "unbuffer,sizeup,swap,clone"
remove_buffer_chains
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros

# every placed cell and macro reaches the grid
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# timing at both corners with placement parasitics
estimate_parasitics -placement
set stage 6_detail_place
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} > $reports/${stage}_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} > $reports/${stage}_hold.txt
report_worst_slack -max > $reports/${stage}_timing.txt
report_tns -max >> $reports/${stage}_timing.txt
report_worst_slack -min >> $reports/${stage}_timing.txt
report_tns -min >> $reports/${stage}_timing.txt
puts [exec cat $reports/${stage}_timing.txt]

# layout picture
save_image -resolution 2.0 $reports/$stage.png

save_stage $stage
