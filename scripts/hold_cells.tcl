# Hold delay cells of a database by what they feed

# Follows each chain of hold cells (repair's hold* instances) to the pin
# that it feeds, and counts chains by unit and pin. HOLD_DB names the
# database, HOLD_UNIT the instance path counted apart.
foreach name {HOLD_DB HOLD_UNIT} {
    if {![info exists ::env($name)]} {
        error "hold_cells: $name is not set"
    }
}
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

proc is_hold {inst} {
    return [expr {[string match *hold* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_dlygate4sd3_1"}]
}

# count the cells and the chains' last pins
set cells 0
set counts [dict create]
foreach inst [$block getInsts] {
    if {![is_hold $inst]} {
        continue
    }
    incr cells
    set driver [[[$inst findITerm A] getNet] getITerms]
    set fed_by_hold 0
    foreach iterm $driver {
        if {[$iterm getIoType] eq "OUTPUT" && [is_hold [$iterm getInst]]} {
            set fed_by_hold 1
        }
    }
    if {$fed_by_hold} {
        continue
    }

    # walk the chain to its load
    set current $inst
    set length 1
    while {1} {
        set next ""
        set loads {}
        foreach iterm [[[$current findITerm X] getNet] getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            if {[is_hold [$iterm getInst]]} {
                set next [$iterm getInst]
            } else {
                set pin [regsub {\[[0-9]+\]} [[$iterm getMTerm] getName] {[*]}]
                lappend loads "[[[$iterm getInst] getMaster] getName]/$pin"
            }
        }
        if {$next eq ""} {
            break
        }
        set current $next
        incr length
    }
    set unit [expr {[string match $::env(HOLD_UNIT)/* [$inst getName]] ? $::env(HOLD_UNIT) : "elsewhere"}]
    foreach load [lsort -unique $loads] {
        dict incr counts "$unit $load"
    }
}
puts "hold_cells: $cells hold cells in [$block getName]"
foreach key [lsort [dict keys $counts]] {
    puts "hold_cells: [dict get $counts $key] chains, $key"
}
