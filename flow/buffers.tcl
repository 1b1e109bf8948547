# Buffer chains left by repair

# Single-load buffer of a buffer chain, or "" for any other cell. Port
# buffers are left alone.
proc chain_buffer {inst} {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        return ""
    }

    # keep the clock tree
    if {[regexp {^(clkbuf|delaybuf|clkload)} [$inst getName]]} {
        return ""
    }
    foreach name {A X} {
        set net [[$inst findITerm $name] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [$net getSigType] eq "CLOCK"} {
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
