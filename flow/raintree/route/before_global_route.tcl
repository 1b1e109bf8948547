# Antenna diodes at the partition's edge

# read the constraints as they stand once the tree is built
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source flow/raintree/route/forwarded.tcl

# The partition's abstract carries no antenna areas, so the router cannot
# see the gates behind its inputs nor the drivers behind its outputs. Put a
# diode beside each input pin of the partition and beside each gate that
# one of its outputs drives.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set count 0

proc add_diode {net x y} {
    global block diode_master count
    set diode [odb::dbInst_create $block $diode_master "partition_diode_$count"]
    incr count
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "retrack"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm getIoType] eq "INPUT"} {
            set box [$iterm getBBox]
            add_diode $net [$box xMin] [$box yMin]
        } else {
            foreach load [$net getITerms] {
                set gate [$load getInst]
                if {$gate eq $inst || [$load getIoType] ne "INPUT" || [[$gate getMaster] isBlock] || [[$gate getMaster] isPad]} {
                    continue
                }
                lassign [$gate getLocation] x y
                add_diode $net $x $y
            }
        }
    }
}
puts "flow: $count diodes at the partition's edge"

# legal places for the diodes
global_connect
detailed_placement
check_placement -verbose
